r01: trial netlist to legal placement
=====================================

Commit 8013b75, ``make place THREADS=4`` from an archive of that commit in an empty build folder.
GHASH digit 32. This run decided the GHASH digit width and showed that the RTL needs no timing
change before the clock tree.

Synthesis
---------

Synthesis at the slow corner gave 55,052 cells, 15,190 of them registers, and 18,036 um2 of
Liberty area including the twelve macros. An earlier synthesis of the same RTL with the digit at
64 gave 63,858 cells. The specification plans about 50,000 instances and accepts a digit of 32 to
64, so the digit stays at 32, the value nearest the plan. The register file (9,253 cells, with
36 event counters) and the SA context unit (5,987) are the units furthest over their planned
sizes.

======================  ==========  ===========
Figure                  Digit 32    Digit 64
======================  ==========  ===========
cells                   55,052      63,858
Liberty area            18,036 um2  19,024 um2
SLVT share              1.8%        10.8%
======================  ==========  ===========

Floorplan and placement
-----------------------

The core came out at 234.09 x 156.06 um (3:2), sized from the netlist's cell area with the scan
flop delta at 53.0%. After placement the utilization is 53.6% (9,805 um2 of cells and 9,794 um2
of macros over 36,532 um2), with 57,673 cells, of which 0.8% are SLVT. The sixteen chains hold
940 or 941 clk flops each (14 chains) and the axi_clk flops in the other two.

The worst setup path at SS, with ideal clocks, 5% derates and 30 ps of uncertainty, has +124.7 ps
of slack and runs from the SA context unit's command register into the AES round-key register
through a buffered fan-out of 52:

::

   u_sa.aes_for_command$_SDFFE_PP0P_/CLK   0.0
   rebuffer1733/Y (BUFx4_ASAP7_75t_L)    474.8   fanout 52
   u_aes.round_keys[31]$_DFFE_PP_/D      821.0
   slack (MET)                           124.7

Hold at FF with ideal clocks shows -29.7 ps from scan_in ports into the first flop of a chain.
Hold is repaired after the clock tree, so this figure only records the start.

Not run here: the clock tree, routing, parasitic extraction and sign-off timing. The slack above
is a placement estimate and is not a sign-off figure.
