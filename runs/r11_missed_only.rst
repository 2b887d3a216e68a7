r11: hold repair of missed endpoints only
=========================================

r10's flow with the router's option that repairs only the endpoints under the margin, given to
every hold repair (``HOLD_REPAIR_OPTIONS`` in ``tools/tools.mk``). It ran from the tree stage on
r10's placement with ``make final THREADS=8``, in a scratch folder, with the working tree that
became commit e916159, and then ``signoff run signoff/camera_bridge.toml --only
slack,electrical`` and ``--only power``, each with its own ``--out``.

Result
------

=====================================  ============  ============  ============  ============
hold buffers by class                  clock tree    global route  after route   final
=====================================  ============  ============  ============  ============
scan inputs (SI)                       72            20            22            114
SRAM inputs                            41            3             110           162
from input ports                       345           42            28            415
other functional paths                 713           96            230           1,057
all (26 more from placement)           1,171         161           390           1,748
=====================================  ============  ============  ============  ============

At the tree stage the 1,345 endpoints that missed took 1,108 buffers where r10 placed 2,551, and
setup there read +30.0 ps against +14.3 ps. After global routing 158 endpoints missed. On the
routed layout the stage read ::

   routed: slow max 51.0, fast min -9.3, slow min 6.1
   round 1: 47 nets routed again, 1358 hold buffers, slow max 51.0, fast min -9.3, slow min 6.1
   round 2: 754 nets routed again, 1744 hold buffers, slow max 51.0, fast min 3.9, slow min 7.8
   round 3: 7 nets routed again, 1748 hold buffers, slow max 51.0, fast min 4.1, slow min 7.8

The sign-off command's slack check passed all 36 items, in both modes at every corner::

   PASS  electrical   13 of 13 items passed, 395 s
   PASS  slack        36 of 36 items passed, 399 s
   figures: period_ns=1 setup_slack_ns=0.048687 hold_slack_ns=0.003532

Power
-----

=============================  ============  ============
power on the workload (mW)     release 1.0   r11
=============================  ============  ============
total                          85.069        85.052
clock                          4.2107        4.2119
sequential                     6.2346        6.2353
combinational                  3.7568        3.7380
leakage                        1.6353        1.6338
=============================  ============  ============

The hold buffers themselves took 0.057 mW in release 1.0, so removing two thirds of them lowers
combinational power and leakage by little, and the clock and sequential figures stayed where the
unchanged tree and registers hold them, 0.001 mW above release 1.0. This is what decided the
register threshold-voltage step of r13.

Correlation
-----------

``make correlation`` on this layout, against the slack run's parasitics::

   hold at FF
     class                  endpoints flow worst  sign-off  at worst   near   above   below  within
     register data (D)          15153       +4.1      +4.1      +0.0   8392    +0.1    -8.3      no
     scan inputs (SI)           15198       +4.2      +4.2      -0.0  14743    +0.1    -0.1     yes
     SRAM inputs                 1109       +4.2      +3.5      +0.7    945    +0.8   -10.4      no
     clock gate enables           378      +55.4     +55.5      -0.2     74    +0.0    -0.2     yes
     output ports                 133      +19.5     +44.8     -25.3    128    +0.0   -26.5      no

The flow read no endpoint more than 0.8 ps better than sign-off at FF, so its 4 ps margin kept
+3.5 ps at sign-off. Where it reads worse, the router's timer is the cause: on the same SPEF it
reads some SRAM address and data inputs up to 10 ps worse than OpenROAD's timer, and times the
output budgets' reference register on its early clock edge, 20 to 35 ps worse.
