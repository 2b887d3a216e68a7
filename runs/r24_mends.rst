r24: the levels laid out again from the mended RTL
==================================================

Five faults at the ports were mended in the RTL shared by every level (commits 9920741, 9a601d3
and 5461020, each with a testbench run that failed before the mend):

* A CSI-2 word presented in the first cycle of a core reset was taken at the edge at which
  core_reset cleared the ingress, and lost. Each ingress now holds its skid buffer in reset from
  the reset synchronizer's second stage, one edge earlier, so csiN_ready is low at that edge.
* A long packet with WC = 0 never reached the CRC and length check. The ingress now checks it at
  its header.
* A last beat held on the egress port through a core reset was counted when taken after it, and
  every later frame was then counted on an earlier frame's stream.
* The eg_ output registers had no reset, so after power-up they could present a beat that no frame
  built. Both resets together now clear them.
* The SecTAG short length was always 0. It is now 30 + P for a payload of 1 to 17 bytes.

Every layout of the base, the derivative and the grade was rebuilt from synthesis in the
development tree at commit e9c2837 (``make -j2 signoff THREADS=8 SIGNOFF_RECORD=1``, 83 minutes).
Before it, the base at commit af37783 rebuilt its released final DEF byte for byte on this machine,
and a partial sign-off of it gave release 1.1's figures. Three levels stopped in the run, each on
an item that the new RTL changed, and were mended and run alone:

* The ECO revision's netlist stage stopped on the first net of its recipe, which names the base's
  nets by their synthesis names. Commit 76701c0 names them anew by their simulated function and
  proves each; one compare that the new base no longer has on a net of its own is formed in the
  ECO's module. The ECO level then ran alone at commit 2630693.
* The grade's hold rounds stopped after four rounds, on eg_ready's capture, which its port stage
  rebuilds. Commit 27724c6 leaves that port's paths to the port stage. The grade then ran alone at
  commit 6d28ccd.
* The derivative's mutant check stopped on a listed equivalent mutant whose line had moved by 14
  lines; commit c9450b5 names it by its new line, and ``make REVISION=tall tall_mutants`` then
  gave 307 mutants, 304 killed, 3 equivalent, 0 left.

The metal-fix revision was not run: its spare wiring names release 1.4's ECO layout, which the ECO
revision no longer has (commit b194042).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command, working bars
     - own checks
   * - camera_bridge
     - SIGNOFF PASS, 29 passed
     - all pass
   * - camera_bridge_eco
     - SIGNOFF PASS, 29 passed
     - all pass
   * - camera_bridge_1g2
     - SIGNOFF FAIL, 27 passed; failed slack, clocks, goals
     - all pass
   * - camera_bridge_tall
     - SIGNOFF PASS, 29 passed
     - all pass, the mutant check after commit c9450b5

The sign-off configurations hold no release-only fault, and only the metal fix has a pending item,
so for these levels the release bars judge what the working bars judge. The runs were made with
``--record`` and are therefore not compared with the record. No run was made from a clean clone
with ``--release``.

The grade's failures::

   fail setup/func/SS: -0.002885 ns (at least 0), eg_ready to u_egress.hide_a[3]$_DFF_P_/D; 3 of 32047 endpoints miss
   fail port_skew/func/SS/clk: 0.04486 ns (at most 0.041665), u_egress.slot_a[70]$_SDFFE_PP0P_/CLK at 0.3059, mean 0.2611
   fail hold_slack_func_FF_ns: 0.002505 (at least 0.0027)

The port stage gave the select registers 4 ps of hold at FF with its pads, and the pads took setup
at SS below zero on three of the eleven: before the pads hide_a[3] had +14.6 ps of setup and -3.7
ps of hold on the flow's extraction, and the smallest pad that covers the hold costs about twice as
much at SS as it gives at FF. The grade's mended layout is therefore not signed off.

Figures
-------

======================================  ==================  ==================  ==================
figure                                  camera_bridge       camera_bridge_eco   camera_bridge_tall
======================================  ==================  ==================  ==================
setup, func, SS / TT / FF, ps           +66.0 / +143.5 /    +34.7 / +140.5 /    +85.1 / +162.0 /
                                        +185.6              +185.5              +199.8
hold, both modes, SS / TT / FF, ps      +7.9 / +8.6 / +3.7  +9.2 / +6.7 / +4.1  +7.8 / +6.7 / +3.6
setup, shift, SS, ns                    +7.620              +7.621              +7.631
bench_hashed_gbps                       32.0                32.0                32.0
static drop, VDD / VSS                  1.82% / 2.41%       1.82% / 2.41%       1.53% / 2.41%
power, mW                               84.749              84.753              85.135
cells synthesized / placed              55,163 / 60,763     55,268 / 60,830     55,272 / 61,620
cell area, um2                          10,193              10,202              10,264
SLVT share in the routed layout (own)   0.3%                0.4%                0.2%
hold buffers (own)                      1,690               not counted         1,024
======================================  ==================  ==================  ==================

Against the released layouts (base r14, ECO r14, derivative r22): setup at SS +53.7 -> +66.0,
+35.9 -> +34.7 and +59.8 -> +85.1 ps; hold at FF +3.7 -> +3.7, +3.7 -> +4.1 and +4.1 -> +3.6 ps;
power 84.758 -> 84.749, 84.763 -> 84.753 and 85.16 -> 85.135 mW; cells synthesized 55,040 ->
55,163, 55,143 -> 55,268 and 54,766 -> 55,272. The base's hold buffers rose from 1,205 to 1,690
(SRAM inputs 70 -> 215), within the aim of 3,000. The ECO on the new base adds 91 cells, removes
24, moves 7 and resizes 50, and reroutes 241 nets. The grade read setup -2.9 ps at SS, hold +2.5 ps
at FF, drop 2.18% and 2.89%, and 102.66 mW.

The in-step camera run (cameras_in_step) gave port 3 11,916 stall cycles in 100,000 with a word
waiting, the longest 269 cycles, at 1.0 GHz; in the grade 8,197 and 228.

CI (``.ci/run``) passed on clean clones of commits c9450b5 and 0aa920a with an empty HOME at
``THREADS=4``, in 24 and 21 minutes.

Not run or not checked
----------------------

* No release run from a clean clone; the layouts were not rebuilt a second time to show that they
  repeat.
* The hand-off views were not rebuilt for the new layouts.
* DRC ran on the sign-off command's default draw of 85 windows only.
* The grade is not signed off, and the metal fix was not laid out.
