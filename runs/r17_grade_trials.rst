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
