r22: portrait derivative sign-off and record
============================================

Trial t1's layout (run r21) was signed off at commit 45ca369 with ``make REVISION=tall THREADS=8
signoff_revision SIGNOFF_RECORD=1`` in the working build, after the testbench had taken the
derivative's ID and function (design review row 48). The layout stages were up to date; a
rebuild of every stage from the floorplan at commit 1d7e114, in a work tree of its own, wrote the
same final DEF (sha256 ddebd4ed...). The run took 62 minutes, about 20 of them the own checks, and at
most 11.5 GB in one process and 27.7 GB on the machine, with a layout of another level beside it.
It wrote the derivative's rows of ``runs/signoff.csv``, committed as ca287f2::

   SIGNOFF PASS camera_bridge_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - setup at SS, func, aim +35.9 ps
     - +59.8 ps, u_aes.state[0] to u_aes.state[9]; outputs +113.9 ps
   * - setup at TT and FF, func
     - +139.0 and +182.9 ps
   * - shift-mode setup at SS, TT and FF
     - +7.633, +7.736 and +7.794 ns
   * - hold at SS, TT and FF, both modes, FF at least +2.7 ps
     - +8.6, +6.8 and +4.1 ps; SS at scan_in[14] to a scan input in port 2's ingress
   * - bench_hashed_gbps at least 32
     - 32.0 (workload unchanged)
   * - SLVT at most 35% (own check, routed layout)
     - 0.1%: L 45,394, R 15,572, SL 70 of 61,036
   * - static drop at most 3% per rail
     - VDD 1.53% (10.7 mV), VSS 2.41% (16.9 mV), both at u_desc's supply pins
   * - die area at most 38,600 um2, 2:3
     - 38,583 um2, 160.38 x 240.57 um, 0.667
   * - pins, layers
     - every pin on its planned edge, camera ports in their quarters, every bus in order;
       no signal above M7
   * - power on the workload, aim within 1% of 84.76 mW
     - 85.16 mW (+0.47%): SRAMs 70.88, clock 4.49, sequential 5.96, combinational 3.82,
       leakage 1.59 mW
   * - cells synthesized and placed, cell area, utilization
     - 54,766 and 61,036; 10,222 um2; 53.0% at the floorplan, 55.2% in the final layout
   * - hold buffers, aim 1,205
     - 1,199: scan inputs 69, SRAM inputs 0, input ports 327, other paths 803; 401 port
       buffers made delay cells
   * - clock tree (own check)
     - clk mean insertion 291.7 ps at SS, skew 38.0 ps; axi_clk within 1.4 ps of clk
   * - equivalence of the routed netlist with the RTL
     - sign-off equiv and rtl pass; own two-step equivalent (both steps exit 0)
   * - roll-up against the metal fix
     - register file 2,630 of 2,630 cells and SA context unit 3,867 of 3,867 proved
       (``make REVISION=tall tall_equivalence``)
   * - four-state simulation, scan shift
     - 200 of 200; 16 chains of 941 to 1,019 flops shifted on the placed and the routed
       netlist, 17,405 bits and 23,780,690 flop values, none wrong
   * - testbench on RTL and routed netlist
     - bench 16 of 16, gatesim 24 of 24
   * - mutants of the lines that differ from the base
     - 307: 304 killed, 3 listed as equivalent (``make REVISION=tall tall_mutants``)
   * - spare set
     - 734 cells in eight groups, 1,578 pins, none without M2 access
   * - DRC and LVS
     - pass (258 rules)

The drop is highest at the descriptor memory on the west edge, in the strip without a VSS bump
that design review row 50 named (maps ``runs/images/r22_drop_VDD.png`` and
``runs/images/r22_drop_VSS.png``). The power is 0.40 mW above the ECO revision's 84.76 mW, and the
clock tree takes 4.49 mW against the base's 4.18 mW of release 1.1.

The sign-off command's mutant draw caught 29 of 30 and 17 of 20 control mutants. The survivors are
the base's three known ones (4, GHASH final_step; 95, the ingress settle count; 107, the block
pacing) and 112, the reassembly manager's drop_pending, which the metal fix's section of the
specification argues. The grade's survivor 91 (aes_for_command through a core reset) was proved
equivalent by the command in this draw, and the grade's survivor 7 (open_hit) is not among the
survivors.

Not checked here: the DRC draws with other seeds (run r23), the hand-off views (run r23), and a
sign-off run with the release bars, which the command refuses together with ``--record``.
