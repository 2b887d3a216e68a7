Portrait derivative
===================

The portrait derivative (level ``camera_bridge_tall``) is the bridge for a chip that places it
between the camera receivers, along the chip's south side, and the MAC to its north. Its slot is
2:3, width to height, with the area of the 1.0 GHz part's. It is a new all-layer layout at the
base's clocks, budgets and limits, and it takes the newest function in its RTL: the ECO
revision's automatic SA switchover and the metal-fix revision's software control of it (CONTROL[4]
AUTO_SWITCH), written as ordinary RTL. Its ID register reads 32'hCB1D_0200.

It is built with ``make REVISION=tall`` from this tree, with its own design description
(``tall/camera_bridge_tall.json``), which reads the three modules of ``rtl/tall/`` in place of
their base versions, and its own flow settings (``flow/tall.tcl``, read after
``flow/settings.tcl``) and floorplan script (``flow/tall_floorplan.tcl``). The constraints are the
base's. The released levels build exactly as before.

RTL
---

.. list-table::
   :header-rows: 1

   * - module
     - change against the base
   * - ``rtl/tall/sa_context.sv``
     - automatic switch to the standby SA when the active one reaches its PN threshold, gated by
       AUTO_SWITCH, as the interface specification gives it for the metal-fix revision
   * - ``rtl/tall/axil_regs.sv``
     - CONTROL[4] AUTO_SWITCH (read-write, reset 1), the SA_SWITCHED interrupt flag, ID
       32'hCB1D_0200
   * - ``rtl/tall/camera_bridge.sv``
     - the connections of the two, the same text as the metal-fix revision's top

The specification's section Portrait derivative gives the proof of the three modules against the
metal-fix revision's and the mutants of the lines that differ from the base.

Outline
-------

The core is sized for 53% utilization of the synthesized cells, with each DFFHQN flop counted as
the scan flop that replaces it, and the twelve SRAMs. A core width of ten sites gives a height of
1.5 times it on whole rows, so the outline steps in 0.54 um of width. Margins of 2.16 um at the
west and east edges and 3.24 um at the south and north edges keep the die at 2:3 too. The script
takes the step nearest 53% whose die stays within the specification's 38,600 um2.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 156.06 x 234.09 um
   * - die
     - 160.38 x 240.57 um, 38,583 um2, 2:3
   * - utilization at the floorplan
     - 53.0%

Floorplan
---------

The data runs from south to north, while the rows and M2 run east to west. The floorplan is
arranged in three bands.

* Ingress strip, the southmost 30 um. Each camera port takes a quarter of the core's width, with
  its 75 pins on the south edge below it, and its ingress unit is placed there.
* Buffer columns. Each port's two reassembly buffers stand one above the other at the east side
  of its quarter, with their pins facing west into a channel that holds the port's own logic.
* The north half holds the reassembly manager, the encapsulator, the SA context unit and the
  egress port, with the two SA memories in the north-east corner, one above the other, their pins
  facing west. The GHASH loop and the frame-boundary hash-key read then run between the key
  memory's pins and the logic beside them. The egress buffer stands in the north-west corner
  facing east, below the egress pins, and the descriptor memory on the west edge above the buffer
  columns, facing east into the encapsulator.

Every memory keeps a 2 um halo and a soft blockage of 1.5 um more on its pin side. Memories stand
on the 48 nm M4 track pitch, on which their pins lie.

A column channel carries every pin of the port's two buffers and the read data that goes on north.
The floorplan script counts those nets by query (342 for each port) and takes half the vertical
tracks that a micron of channel gives on M3, M5 and M7, after the routing adjustments, for them.
They need 12.8 um, and each channel is 16.8 um wide inside its halo and blockage (18.8 um for the
easternmost), so the script stops on a channel that is too narrow.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - spacing
   * - south
     - M5
     - csi0 to csi3 from west to east, each port in its own quarter
     - 0.52 um
   * - north
     - M5
     - eg_*, between the egress buffer and the key memory
     - 1.3 um
   * - west
     - M4
     - scan, ptp_time, rst_n, axi_rst_n, the AXI write address and write data channels, clk and
       axi_clk, the write response, read address and read data channels, irq, from south to north,
       beside no memory
     - 0.75 um
   * - east
     - none
     -
     -

Each bus keeps its bits together and in bit order. The scan pins stand southmost on the west edge,
since every chain starts and ends at the south end of its strip. The clock pins stand just south
of the descriptor memory, at about 120 um, halfway up the die. The floorplan check holds the die to
2:3, the pins to these edges, the camera ports to their quarters and every bus to its order.

Supply grid and bumps
---------------------

The grid is the base's (``flow/pdn.tcl``): rails on M1 and M2, M5 straps at 10.8 um, M6 and M7
straps of 0.544 um at 10.8 um, M8 straps of 1.7 um at 5.4 um running east to west and M9 straps of
4.0 um at 10.8 um running south to north, which take the bumps. The chip's bumps are 16 um wide
on a 50 um pitch for each rail, with VSS offset from VDD by 25 um. On the 160 um width that puts
three columns of each rail, VDD at 25, 75 and 125 um and VSS at 50, 100 and 150 um, in five VDD
and four VSS rows. A bump feeds every M9 strap of its net that it covers, 25 points on VDD and 16
on VSS (``scripts/bump_sources.py``, copied into the sign-off configuration).

In the portrait outline the longer runs lie across the M8 straps: the 29 um east strip, which
holds both SA memories, has no VDD bump, and the 48 um west strip no VSS bump. M8 at half the M9
pitch carries the current across them.

Clock tree
----------

The trees of clk and axi_clk are the tree builder's, built from the clock pins halfway up the west
edge, with the SRAMs taken off while they are built and hung on register leaves afterwards, and
axi_clk's insertion matched to clk's within 10 ps at SS, as in the base. A trunk that follows the
data from south to north was tried against it (``flow/clock_trunk.tcl``, run r21): a buffered
trunk on the core's centre line from the pin's band outwards, with a tree built on each of four
bands. The builder builds each band's tree on its own, so the bands lay up to 340 ps apart, and
the tree repair left them so. The default tree is kept.

.. list-table::
   :header-rows: 1

   * - figure at SS (run r21)
     - default tree (t1)
     - trunk (t2)
   * - clk mean insertion
     - 291.7 ps
     - 326.1 ps
   * - clk skew at the flops
     - 38.0 ps
     - 317.2 ps
   * - hold buffers
     - 1,199
     - 7,948
   * - own clock check
     - passes
     - fails

The egress registers at the north end are 120 um from the clock pins, as far as the base's are
from its pins, so the insertion is the base's.

Threshold voltages and hold
---------------------------

Cells are LVT by default. The repair may use SLVT where a path needs it, and registers with
100 ps of setup slack on every pin take RVT after routing, where hold is near and setup is spare,
as in the base and the grade. Hold is repaired where it misses after the tree, and on the sign-off
extraction after routing with a 4 ps margin. The aim is release 1.1's count of 1,205 hold buffers.

Spare cells
-----------

The derivative carries the grade's spare set (``flow/tall.tcl``): a group of 12 um square beside
the register file and beside each unit that holds state written from it (the SA context unit,
the four ingress units, the reassembly manager and the encapsulator), each with inverters, TIEHI
and TIELO, AND2, OR2, NAND2, NOR2, XOR2 and AO22, two flops with a reset gate on clk, and in the
register file's group four axi_clk flops and two with a reset gate on axi_clk. Every spare output
has its own net with a V1 via and an M2 stub, and ``make REVISION=tall spare_check`` counts them
by group, type and clock.

Scan
----

The scan chains are stitched and reordered as in the base, in vertical strips of each domain's
flops whose ends come back to the south edge, 16 chains of 941 to 1,019 flops. The scan pins stand
southmost on the west edge, beside the strips' south ends. Horizontal strips would bring the ends
to the west edge but spread them over its whole height, while each scan bus stays together.
