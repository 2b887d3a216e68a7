r25: both resets, and every level laid out and signed off again
================================================================

Both resets together cleared the egress output stage, so a beat that the MAC had not taken was
withdrawn and a frame that the resets cut never ended: an underrun at the MAC. Commit e1878f1
holds the error beat (eg_last, eg_error, eg_keep 8'h01, zero data) in the stage while both resets
are in effect, in place of the beat on the port, so eg_valid stays high until the beat is taken.
An empty port presents the same beat once eg_ready has been low for six cycles in a row in both
resets; that rule makes the stage's state known from any power-up state with eg_ready low through
the resets, which no rule that keeps a held beat can do without presenting a beat. The four-state
simulation passes with 14 reset cycles and fails with 13 (16 are specified). The clear also no
longer cancels a pending error beat or the held-last-beat flag: the egress unit bench showed a
frame left open after a one-cycle clear behind a short core reset.

The testbench's MAC model now checks eg_valid through both resets, allowing only the change of a
held beat into the error beat and a lone error beat, which it counts. New test both_resets_held
(the MAC stops after ten beats of a frame, both resets, eg_ready rises after them) fails on the
RTL of commit 921c4e8 with an underrun and a withdrawn beat, and passes after the change.

The grade's output slots do the same (commit b288e2a): in both resets slot b takes the error beat
and the select shows it whenever eg_ready is low. Synthesis then built the select input without a
net of the form g(eg_ready, s1) xor s2, and the port stage stopped on hide_b[4]; commit 7edebc8
writes the select as flip xor (select and not reset), the same function, which the stage rebuilds.

The new base netlist renamed the nets that the ECO recipe taps (15 nets found again by function
and proved, commit 406942c). On the new ECO layout the metal fix's taps of write data, write
decode, register block decode and compare run on M6 or M7, so those signals are built again from
nets below M6 with free spares (18 gates and one flop, commit a07e95e), and make signoff runs the
metal fix again.

Figures
-------

Every level was laid out from synthesis in the development tree and signed off with the working
bars and ``--record`` (``make REVISION=... signoff_revision SIGNOFF_RECORD=1 THREADS=8``), one
sign-off run at a time. Layouts took 3 to 16 minutes on this machine, a sign-off run about 26.

=====================================  ==============  ==============  ==============  ==============  ==============
figure                                 camera_bridge   _eco            _mfix           _1g2            _tall
=====================================  ==============  ==============  ==============  ==============  ==============
commit of the layout                   e1878f1         406942c         a07e95e         a4e93e0         e1878f1
verdict                                SIGNOFF PASS    SIGNOFF PASS    SIGNOFF OPEN    SIGNOFF PASS    SIGNOFF PASS
setup, func, SS, ps                    +73.1           +31.6           +32.1           +2.9            +53.0
setup, func, TT / FF, ps               +152.8 / +189.5 +154.4 / +189.7 +151.9 / +189.8 +40.6 / +58.4   +132.9 / +178.9
hold, SS / TT / FF, ps                 +14.6 / +10.4   +14.7 / +10.7   +14.7 / +9.4    +6.6 / +3.9     +11.0 / +8.9
                                       / +3.6          / +3.6          / +3.6          / +3.8          / +3.4
setup, shift, SS, ns                   +7.617          +7.617          +7.617          +7.666          +7.628
bench_hashed_gbps                      32.0            32.0            32.0            38.402          32.0
static drop, VDD / VSS                 1.82% / 2.40%   1.82% / 2.40%   1.82% / 2.40%   2.18% / 2.88%   1.52% / 2.40%
power, mW                              85.030          85.034          85.036          102.45          85.016
cells synthesized / placed             55,186 / 60,168 55,291 / 60,235 55,313 / 60,235 55,853 / 61,479 55,061 / 61,228
cell area, um2                         10,161          10,170          10,170          10,275          10,215
SLVT share, routed (own)               0.6%            0.6%            0.6%            4.9%            0.3%
hold buffers (own)                     1,072           not counted     not counted     826             1,057
=====================================  ==============  ==============  ==============  ==============  ==============

The metal fix is open on one item only, the frozen check's M1 row, which the command (still
version 1.6d) counts as 49 changes: the V1 vias that the change adds and removes, all inside M1
pins of their nets. ``make REVISION=mfix m1_mask`` passes (87 V1 vias added and 86 removed, each
inside an M1 pin; the XOR of M1 between the ECO and metal-fix GDS is empty).

The ECO adds 91 cells, removes 24, moves 7 and resizes 57. The metal fix uses 19 spares, moves
68 pins and routes 38 nets; M1, M6 to M9 and V5 up are unchanged.

The grade
---------

The grade's first layout of this RTL (commit 7edebc8) gave SIGNOFF PASS (setup at SS +2.7 ps, hold
at FF +3.6 ps, port skew within its bar), but two own checks failed. The clock check found four
clock pins over 60 ps of slew at SS, the worst 66.2 ps at the input of the select registers' lead
stage, which sat 63 um from the tree leaf that it tapped, a BUFx2 sized before the stage came.
The mutant check left five mutants of the new ready history alive, because the egress bench's
resets lasted at most eight cycles.

=====  ==============================================  ==============================================
try    change                                          result
=====  ==============================================  ==============================================
1      none (commit 7edebc8)                           SIGNOFF PASS; clock slew 66.2 ps at SS, 4 pins
                                                       over 60 ps
2      feeds whose slew is over the tree's target      slew 49.0 ps; select setup at SS -6.3 ps in
       rejected for a lead stage                       the flow (a later feed), so not signed off
3      the chosen feed's driver sized up until its     slew 48.5 ps; select setup at SS +2.6 ps and
       slew meets the target (commit a4e93e0)          hold at FF +4.1 ps in the flow; SIGNOFF PASS
=====  ==============================================  ==============================================

The bench's resets now reach 16 to 24 cycles, with both resets, late register-file resets and
eg_ready plans that show the error beat from an empty port (commit adecb28). One mutant, flip_seen
held at 0 in reset, then survived seeds 1 and 2 and died on seeds 3 and 4, so the mutant check now
runs all four seeds: 138 of 140 killed, 2 listed equivalent.

The third layout's figures: setup at SS +2.9 ps (worst endpoint u_regs.cmd_desc[2] on axi_clk),
TT +40.6, FF +58.4 ps; hold SS / TT / FF +6.6 / +3.9 / +3.8 ps; shift +7.666 ns; 38.402 Gb/s;
power 102.45 mW; 55,853 / 61,479 cells, 10,275 um2; drop 2.18% / 2.88%; SLVT 4.9%; port skew
31.0 ps; 826 hold buffers (SI 48, SRAM 116, input ports 384, the port stage's pads 3). Every own
check passes. Its run r25 column in the run table is this layout.

Repeatability and CI
--------------------

A clean clone of commit a4e93e0 with an empty build folder rebuilt all five final DEFs byte for
byte (``make gds``, ``make REVISION=tall gds``, ``make REVISION=mfix gds`` and ``make REVISION=1g2
gds`` at ``THREADS=8``); tests/released_layouts.sha256 lists them. CI (``.ci/run``) passed on a
clean clone of the same commit with an empty HOME at ``THREADS=4`` in about 30 minutes.

Not run or not checked
----------------------

* No release run from a clean clone with ``--release``, and no hand-off views of these layouts.
* DRC ran on the sign-off command's default draw of 85 windows only.
* The flow's correlation with sign-off was not measured again.
* The eco and metal-fix hold buffers were not counted (their stage files hold only the edit).
* The five mends of the earlier faults were not run again at the ports of the metal fix and the
  grade beyond the testbench runs of the sign-off command and the grade's egress bench.
