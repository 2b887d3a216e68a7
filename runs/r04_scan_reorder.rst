r04: chains reordered by clock leaf (failed equivalence)
========================================================

This run tried the hold changes: the scan chains reordered by clock leaf after the clock tree,
each memory clocked ahead of the flops that write it, and the input port buffers made delay
cells where hold needs them. The layout was built from commit 4684ea9 with ``make gds`` at
``THREADS=8`` in an empty checkout, then the own checks and the sign-off command with
``--record``. It failed, and decided that the reordering must keep functional loads on the old
chain ends.

What failed
-----------

The routed netlist was not equal to the synthesized one. The project's two-step proof ended
without an answer, and the sign-off command's check found a real difference::

   FAIL  equiv        5 of 6 items passed, 1185 s
         fail registers: 11 of 15192 registers' next states differ from the synthesised
         netlist: g_port[3].u_ingress.crc_state[0], g_port[3].u_ingress.crc_state[10], ...

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 680 s

A comparison of the placed and clock-tree netlists, instance by instance with buffers taken
through, showed one rewired input: the OR gate _076940_ read ptp_time_pin[0] where it had read
crc_data[9] of port 3. crc_data[9] had ended chain 13, and repair had hung a slew buffer
(load_slew3669) on its output that fed both the OR gate and the buffers to scan_out[13]. The
reordering joined the new last flop at the first buffer on the old path to the scan output, so
the OR gate moved with it.

The sign-off run was stopped after the slack check, so power, drop, DRC and the gate-level
simulation of this layout were not run.

Fix
---

Commit 087b28e joins the new last flop at the input of the port buffer where that buffer drives
the port alone, and leaves every buffer further up on its net. On the same placement the clock
tree stage then rewires no input other than the pins that repair swaps between equal inputs of
one gate.

Figures
-------

The hold changes themselves did what they were meant to (hold buffers in the final layout by what
they protect, counted by a scratch script that follows each buffer to its loads):

=====================================  =============  =============
Figure                                 r02            r04
=====================================  =============  =============
hold buffers, final                    10,744         4,899
- scan inputs (SI)                     5,663          361
- SRAM inputs                          853            448
- from input ports                     1,060          1,091
- other functional paths               3,168          2,999
chain links that change clock leaf     8,278          822
placed cells without fill              69,962         64,173
global route wire length               652,944 um     665,792 um
global route overflow                  2 tracks       1 track
setup, func, SS (sign-off)             +55.4 ps       +80.9 ps
hold, func and shift, SS (sign-off)    +10.3 ps       +21.6 ps
hold, func and shift, FF (sign-off)    +2.3 ps        +2.1 ps
=====================================  =============  =============

The worst hold at FF is still at an SRAM data input (g_port[1].u_pair.u_buf_odd wd_in[19],
+2.1 ps), where the flow's estimate after global routing read about 8 ps more than extraction
gives.
