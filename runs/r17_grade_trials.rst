r17: 1.2 GHz grade trials
=========================

The grade's first layouts ran from commit 88c434e and the working tree on top of it, with
``make REVISION=1g2 THREADS=8``, each as far as the stage that decided the next change. The
figures are the flow's, on estimated wires after placement and the tree, on global routes, and
on the sign-off extractor's parasitics after routing.

Trials
------

=====  =============================================  ===========================================
trial  change                                         result
=====  =============================================  ===========================================
t1     the base's settings at 833.3 ps, with the      synthesis 54,748 cells; placement +7.6 ps;
       base's core height                             tree -70.4 ps (eg_ready to clockgate$_9);
                                                      global route -59.6 ps
t2     u_egress.eg_* without clock gates, SLVT        placement +21.5 ps; tree -13.8 ps, eg_ready
       clock buffers; scan links through inverter     to eg_data only; global route -8.9 ps,
       pairs                                          hold -4.4 ps, 2 tracks of overflow; detailed
                                                      route 0 violations; hold stage stopped after
                                                      four rounds with 77 endpoints short
=====  =============================================  ===========================================

In t1 every internal path met at placement, and the tree left only eg_ready short. Its three
clock gates on the egress output registers were clocked 97 ps before the reference register and
needed 64 ps of setup::

   327.4  327.4   clock network delay (propagated)
   650.0  977.4 ^ input external delay
           1040.0   data arrival time
   230.5 1063.8   clock network delay (propagated)
   -64.3  969.5   library setup time
           -70.4   slack (VIOLATED)

In t2 the registers keep a multiplexer. eg_ready then fans out through one AND2 to 77 register
inputs, and these registers also launch the outputs. After the tree the eg_ready paths took 104
ps against 90 ps, while the outputs had +9.5 ps, and hold at FF on eg_ready needed 38 ps of
path. After routing, with 14,736 registers on RVT and 858 hold buffers, the hold stage could not
mend the 77 eg_ready endpoints without breaking setup::

   round 4: 0 nets routed again, 858 hold buffers, slow max -5.3, fast min -18.9, slow min -14.0
   [INFO RSZ-0046] Found 77 endpoints with hold violations.
           0 | ... | -18.880 | -110.247 | u_egress.ready_seen$_DFF_P_/D

Every other path met setup after routing, the worst internal one at u_ghash.operand (-5.6 ps on
global routes, within what detailed routing gives back). The window that eg_ready must meet at
the egress registers is narrower than the spread of one fanout tree, and no clock skew helps both
the capture of eg_ready and the launch of eg_data at the same registers. This is the report
behind the grade's change of the egress output stage.

In t2, setup repair at placement put an inverter pair into the link from scan_in[0], where the
chain trace stopped after the tree; the trace now passes inverter pairs.

Egress output stage and clock leads
-----------------------------------

Trials t3 to t9 ran with the grade's egress port (``rtl/grade_1g2/egress_port.sv``) to the tree
stage, t8 and t9 further. Figures are the flow's after the tree: worst setup at SS, worst hold at
FF, and the endpoint that set them.

=====  ==============================================  ==============================================
trial  change                                          result after the tree
=====  ==============================================  ==============================================
t3     two slots and registered selects; slots and     setup -20.3 ps (eg_ready to show_b[1], the
       selects 20 ps ahead of the mean                 select clocked 20 ps early); hold -46.9 ps
                                                       (eg_ready to ready_seen)
t4     registers that take eg_ready on the mean,       setup -21.8 ps (show_b[3] to eg_data[60]);
       slots 20 ps ahead (buffers fed from free nets,  hold -17.6 ps (ready_seen, clocked 46.7 ps
       sized at SS)                                    after the reference at FF)
t5     leads judged at SS and FF                       setup -17.0 ps; hold -36.7 ps
t6     eg_ready reaches only the select registers      setup -16.2 ps (eg_ready to hide_a[3]); hold
       (RTL), selects 10 ps ahead                      -8.1 ps (slot_a_shown)
t7     selects 15 ps after the mean at SS, 8 ps at FF  setup -27.1 ps; hold -14.5 ps
t8     selects on the nearby register leaf closest to  setup -21.4 ps (a hold buffer on hide_a[3]);
       the mean at both corners                        hold -13.8 ps; after routing and four hold
                                                       rounds: setup -0.9 ps, hold -14.6 ps at FF,
                                                       1,054 hold buffers, the stage stopped
t9     selects on a buffer of their own of any         setup -6.2 ps (hide_b[0] to eg_data[0]); hold
       threshold voltage, aimed 10 ps after the mean   -14.9 ps (eg_ready to hide_b[0])
       at SS and 3 ps before it at FF
=====  ==============================================  ==============================================

Every trial left the internal paths met and the eg_ready paths short at one corner or the other.
At the select registers, eg_ready's paths have to lie within a window: at SS they may take at most
the 183 ps that the outside delay leaves, less uncertainty, setup time, the derates of both clock
paths and the select's clock offset from the reference register, and at FF they must take at least
the hold uncertainty, hold time, the derates at FF and that offset at FF. With the selects on the
mean at both corners the window holds paths of about 47 to 104 ps at SS, and the eg_ready path is
about 94 ps at SS and 37 ps at FF. No trial put the selects on the mean at FF, though: every place
on the east edge came 15 to 30 ps after the reference register at FF, for up to 10 ps at SS. In t9
the selects stood 13 ps after the mean at SS, as aimed, and 16.6 ps after it at FF, against an aim of
3 ps before it::

   hide_b[0]/CLK  slow  r 256.1:297.8   (mean 264.0)
                  fast  r 175.8:202.9   (mean 172.8)
   160.0  160.0   clock network delay (propagated)      the reference register, early at FF
   202.9  202.9   clock network delay (propagated)      hide_b[0], late at FF
   -14.9   slack (VIOLATED)

A buffer of the selects' own adds 20 to 30 ps to a branch of 240 ps, so its threshold voltage moves
the branch's FF arrival by only a few ps. Moving the eg_ready buffer 20 um away added 17 ps at SS
and 9.4 ps at FF, the same ratio as a cell (probed on t8's tree), so a detour of wire does not help
either.

Clock tree options
------------------

Three trees were built on t2's placement, each with 4 threads, to see whether a shorter tree
would shrink the derates' share of the port budgets:

===========================================  ==============  =============  ============
options                                      clk insertion   setup, tree    hold buffers
===========================================  ==============  =============  ============
default (t2)                                 279.1 ps        -13.8 ps       1,004
clusters of 32 sinks within 60 um            262.9 ps        -47.1 ps       996
BUFx24 root, clusters of 40 within 80 um     273.0 ps        -26.9 ps       1,080
skew bound of 30 ps                          279.1 ps        -13.8 ps       1,004
===========================================  ==============  =============  ============

At 5% a side, 16 ps less insertion gives back under 2 ps on a port path, while the larger
clusters lengthened the eg_ready paths. The grade keeps the tree builder's defaults.

Flow and sign-off timers
------------------------

Release 1.1's record left the flow reading output ports about 33 ps and SRAM inputs about 10 ps
worse than sign-off. Release 1.2's base layout (run r16) was timed at SS on sign-off's own
parasitics in four ways (``scripts/endpoint_slacks.tcl``), to find the cause before the grade,
where the output ports are the tightest class:

=====================================  ==================  ==============  ================
timer, corners loaded                  outputs at worst    SRAM inputs     register inputs
=====================================  ==================  ==============  ================
OpenROAD, SS alone (sign-off's way)    reference           reference       reference
router, SS alone                       -37.2 ps            -10.5 ps        -0.4 ps
router, SS and FF                      -33.1 ps            -10.5 ps        -0.4 ps
router, SS alone, Arnoldi delays       -37.2 ps            -10.5 ps        -0.4 ps
=====================================  ==================  ==============  ================

The difference does not come from the corners in the session or from the parasitics. At an
output, both timers take the same path to the port, but the router takes the reference register's
early clock arrival for the required time, where OpenROAD takes its late one (271.5 ps against
319.9 ps on eg_data[52]); the two timers also pick different registers nearest the mean. At the
SRAM inputs, one cell of the path differs by 9.8 ps (an OA332x1 driving an inverter, 106.8 ps
against 97.0 ps). Neither is a setting of the project's flow.

Trials t10 to t12 ran the whole flow. t10 and t12 ran in the working tree on top of commits
3bdbf41 and 1f52e0a, t11 in a clean work tree of commit fb2da31, with the spare groups.

=====  ==============================================  ==============================================
trial  change                                          result
=====  ==============================================  ==============================================
t10    one RVT buffer stage allowed before the         after the tree: hold -4.4 ps, only the outputs
       selects' buffer, feeds up to 120 ps early       short in the flow's timer; hold stage stopped
                                                       after four rounds: eg_ready to hide_b[2] +1.6
                                                       ps of hold at FF, -25.8 ps of setup
t11    t10's settings with the spare groups            after the tree: hold +0.1 ps; hold stage done
       (commit fb2da31)                                in three rounds: +4.2 ps at FF, +13.8 ps at
                                                       SS, 805 hold buffers, 14,875 registers on RVT
t12    RVT delay cells allowed as that stage, selects  after the tree: hold +0.3 ps; hold stage
       aimed 15 ps late at SS and 6 ps early at FF     stopped after four rounds, eg_ready to
                                                       hide_a[1] -7.2 ps of hold at FF
=====  ==============================================  ==============================================

In t12 the selects' buffers missed both aims by up to 8.8 ps, and after routing their hold at FF fell
by about 8 ps, so the grade keeps t11's settings (commit 059cb74 reverts t12's). The flow's worst
setup after routing, -26.9 ps in t11, is at the eg_data outputs, which the router's timer reads
about 37 ps worse than sign-off (section Flow and sign-off timers). Sign-off on t11's layout is run
r18.

The metal-fix revision's pending frozen item was run again with the sign-off command as installed
(1.6d) on release 1.2's metal-fix layout: it still counts 37 V1 vias as changes of M1, so the
'tool:' row stays.

Released layouts
----------------

The grade changed stage scripts that the 1.0 GHz revisions run too (the floorplan, the tree, the
chain reorder, global placement and detailed routing, each behind a setting that only the grade
makes). The base, the ECO and the metal-fix revision were laid out again, with ``THREADS=8``, in
clean work trees of commit 3bdbf41 and again of commit fb2da31, after the spare groups came in::

   build/camera_bridge/10_final.def: OK
   build/camera_bridge_eco/10_final.def: OK
   build/camera_bridge_mfix/10_final.def: OK

