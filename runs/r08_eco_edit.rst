r08: ECO revision as an edit of the base's netlist
==================================================

The ECO revision was laid out again from r05's routed base database, now with its netlist built
as an edit of the base's synthesized netlist: ``make REVISION=eco THREADS=8 signoff_revision``
at commit af86c33, in the working tree's build folder, with r05's base build copied in (its
stamps were current, so the base was not rebuilt). That target runs the ECO stage, every own
check of the revision and the sign-off command.

The netlist edit
----------------

The first ECO layout (r06) cut its patch from a fresh synthesis of the patched RTL, which
rebuilt the stream AN and EXHAUSTED logic of all 16 streams: 348 instances added. Now the new
logic is a module of its own, synthesized apart (90 cells), and a recipe joins it to named nets
and pins of the base's synthesized netlist (``eco/plan.rst``, section Netlist edit). The SWITCH
decode of stream_an and EXHAUSTED is rewired where it stands. The ECO's netlist adds 102
instances (90 of the module, 6 copied gates, 6 registers) and rewires 114 pins of 79 base
instances. The equivalence checker proved it equal to the patched RTL without the hints of
synthesis in 2.5 minutes, and a fresh synthesis of the patched RTL and the ECO's netlist were
proved equal at all 11,258 register, memory and output pins (``flow/eco_compare.py``).

The ECO stage
-------------

``flow/eco_netlist.py layout`` found every named net and rewired pin in the routed base netlist,
and proved the routed netlist with the edit equal to the ECO's netlist at every register, memory
and output before the stage began. Five new registers took spare flops beside the SA memories;
switched_flag took a new flop on an existing axi_clk leaf, joined to the chain ahead of the
nearest flop. The patch used 18 spare cells, added 85 cells and removed 19 that no longer drove
anything. After the first route the stage's extraction read -176.6 ps of setup at SS on 57
endpoints, worst at sa_state_address[5]: the new cells stood at the sizes of their own
synthesis. One round of repair resized 28 cells (23 of them to a faster Vt), and after the
second route the stage read +12.8 ps at SS and +2.5 ps of hold at FF. The stage now repairs
setup to a 10 ps margin, the gap seen between its extraction and the command's timing on the
base; a first try of this run, with the old rule of repairing only below 0 ps and a looser
constraint on the module's late inputs, ended at +4.2 ps by the stage's extraction and was not
signed off.

===========================  ==================  ==================  ==================
Figure                       r05 base            r06 ECO             r08 ECO
===========================  ==================  ==================  ==================
instances added              n/a                 348 (limit 150)     90 (limit 150)
instances removed            n/a                 167                 24
instances moved              n/a                 7 (limit 500)       0 (limit 500)
instances resized            n/a                 36                  22
nets rerouted (sign-off)     n/a                 1,036               271
setup, func, SS              +38.8 ps            +21.6 ps            +36.0 ps
hold, FF                     +2.7 ps             +3.6 ps             +3.8 ps
hold, SS                     +18.6 ps            +20.2 ps            +19.6 ps
static drop VDD, VSS         1.83%, 2.41%        1.83%, 2.41%        1.83%, 2.41%
power on the workload        85.07 mW            85.08 mW            85.07 mW
chain lengths                940 to 1015         940 to 1016 (7.0%)  940 to 1016 (7.0%)
placed cells without fill    64,298              64,479              64,352
SLVT share                   0.2%                passes              0.3%
===========================  ==================  ==================  ==================

Own checks
----------

Every own check passed on the ECO layout: the clock tree check in both modes, the flow,
floorplan and scan checks (16 chains, 940 to 1016 flops, at most 7.0% from the mean), the Vt
share, the four-state simulation, the two-step equivalence of the routed netlist with the
patched RTL, and the scan shift simulation through all 16 chains.

Sign-off
--------

::

   FAIL  equiv        6 of 7 items passed, 300 s
         fail pending/registers: nothing fails under the pending row
         camera_bridge_eco:equiv:registers: remove the row
   PASS  frozen       6 of 6 items passed, 427 s
   PASS  slack        36 of 36 items passed, 403 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 2396 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail pending/cells_added: nothing fails under the pending row
         camera_bridge_eco:goals:cells_added: remove the row
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL camera_bridge_eco (not signed off): 28 passed; failed: equiv, goals; not
   applicable: antenna, rebuilt, levels, faults

Both failures are the two rows of ``signoff/pending`` that r06 left: the command found nothing
failing under them and asked for their removal, which the next commit made. Every other group
passed. The record check compared the figures with the ECO rows of ``runs/signoff.csv``, which
r06 wrote; they lie within its 2%. DRC ran on 85 of the die's 425 windows, as for the base.
Mutants: 96.7% caught, 85.0% of the control mutants.
