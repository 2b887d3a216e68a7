r06: ECO revision with automatic SA switchover
==============================================

The ECO revision was laid out by the ECO stage from r05's routed base database, with the patch
``eco/auto_switchover.patch`` applied to a copy of the tree: ``make REVISION=eco gds`` at
``THREADS=8`` from commit 3cae24a, then the own checks of the revision (``make REVISION=eco
clock_check flow_check vt_share floorplan_check fourstate equivalence_final scan_shift
scan_shift_final``) and ``signoff run signoff/camera_bridge_eco.toml -j 8 --record``.

The stage
---------

The comparison of the ECO's synthesized netlist with the base's routed one found 6 new
registers and 58 register inputs whose function changes: the 16 streams' active AN bit and
EXHAUSTED bit, the lookup state, AN and drop, both SA memory addresses and enables, the
interrupt and two read-data bits (the ID register and SA_SWITCHED). Five new registers took
spare flops beside the SA memories, on their clock leaves and in their chains; the axi_clk flag
took a new flop on an existing axi_clk leaf, joined into the chain ahead of the nearest flop.
The patch used 28 spare cells, added 341 cells and removed 162 that no longer drove anything.
Only new and resized cells were legalized, with the rest locked, and the 785 touched nets were
rerouted by the detailed router to 0 violations.

===========================  ==================  ==================
Figure                       r05 base            r06 ECO
===========================  ==================  ==================
instances added              n/a                 348 (limit 150)
instances removed            n/a                 167
instances moved              n/a                 7 (limit 500)
instances resized            n/a                 36
nets rerouted (sign-off)     n/a                 1,036
setup, func, SS              +38.8 ps            +21.6 ps
hold, FF                     +2.7 ps             +3.6 ps
hold, SS                     +18.6 ps            +20.2 ps
static drop VDD, VSS         1.83%, 2.41%        1.83%, 2.41%
power on the workload        85.07 mW            85.08 mW
chain lengths                940 to 1015         940 to 1016 (7.0%)
placed cells without fill    64,298              64,479
===========================  ==================  ==================

Own checks
----------

Every own check passed on the ECO layout: the ECO's routed netlist was proved equal to the
patched RTL in two steps, the scan shift simulation flushed all 16 chains, and the clock tree,
floorplan and scan targets, Vt share and four-state checks passed.

Sign-off
--------

::

   PASS  frozen       6 of 6 items passed, 420 s
         note: clock_tree: frozen.except allows 11 changes
   PASS  slack        36 of 36 items passed, 425 s
   ERROR equiv        5 of 6 items passed, 822 s
         error registers: 6 of 15198 registers' next states are undecided:
         g_port[0].u_ingress.crc_state[4], g_port[0].u_ingress.crc_state[8], ...
   PASS  rtl          7 of 7 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 2166 s
   PASS  mutants      2 of 2 items passed, 2317 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail cells_added: 348 (at most 150)
   SIGNOFF FAIL camera_bridge_eco (not signed off): 27 passed; failed: equiv; open: goals

Two items are not met. First, the patch adds 348 instances where the requirement allows 150. It
is cut from the ECO's own synthesis, which builds the stream AN and EXHAUSTED logic of all 16
streams anew, so each changed register input takes its whole new cone. A patch written onto
the base's SWITCH decode, with the automatic switch entering as one more command, would need an
estimated 150 or fewer; that is the next attempt. Second, the command's equivalence check could
not decide six CRC state registers of the ingress, which the patch does not touch: the ECO's
synthesis built their XOR trees differently from the base's, and the routed netlist keeps the
base's. The project's own proof of the same routed netlist against the patched RTL passed. A rerun of
the command's check alone with four times its patience decided none of the six, so both items
stand in ``signoff/pending`` with their causes.

The revision's testbench run (auto_switch) and the base runs passed on the patched RTL in the
command's bench and gate-level checks, coverage passed, and mutants were caught as in the base.
