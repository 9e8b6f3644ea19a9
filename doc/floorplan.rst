Floorplan
=========

The receiver is laid out as two mirrored halves of the LFE5U-85F. Side A
takes transceiver A on the left banks and SRAM A on the top left, and fills
the left half of the die. Side B does the same on the right with transceiver
B and SRAM B. Inside each half the samples travel upwards. The capture sits
at the bottom near its LVDS pins, the demodulator, pilot transform and
combiners fill the middle, and the channel estimate, the equalizers and the
grid SRAM controller sit along the top edge next to the SRAM. The register
block and the transceiver SPI masters share the bottom middle of the die,
between the two captures and near the payload computer's bank, and the
framer takes the bottom right, well below its RGMII pins.

No placer region holds any of this in place. ``make pnr`` runs HeAP without
constraints, and the split follows from where the pins and the PLLs are (see
Placer regions below).

The figures here are those of ``runs/pnr-8``, the RTL of commit 9283a75 placed
and routed on seed 3. They are of seed 3 because the committed seed (1) did not
finish routing, and neither did seed 2, while seed 4 did not legalise. The
tables and placements come from seed 3's routed netlist and timing report
through ``scripts/floorplan_table.py`` and ``scripts/layout_figures.py``, and
the clock frequencies from the run record.

.. figure:: ../runs/pnr-8/placement.png

   Placement of ``runs/pnr-8`` (seed 3), one colour per instance. A tile takes
   the colour of most of its cells, and EBRs and multipliers are framed in white.

Coordinates
-----------

nextpnr numbers the tiles by column and row. X runs from 0 at the left edge
to 126 at the right, and Y from 0 at the top to 95 at the bottom, as in the
placement picture. The pads of
the left banks (7 upper, 6 lower) are in column 0, those of the right banks
(2 upper, 3 lower) in column 126, the top banks (0 left, 1 right) in row 0 and
the bottom banks (8 left, 4 right) in row 95. Logic tiles span X2 to X124 and
Y2 to Y93, which is 123 by 92 tiles. The design's block RAMs sit in rows 22,
46, 70 and 82 and its multipliers in rows 10, 34 and 58. We split the die
after column 63, so the left half is X2 to X63.

Where the groups sit
--------------------

The table below gives every instance group of the two sides and of the
shared units. Logic cells are LUT positions, flip-flops and distributed-RAM
write cells. nextpnr renames some cells of each carry chain, and these are
counted with the instance that most of the chain belongs to. The bounding box
holds every logic cell of the group, and a few cells drawn towards a distant
pad or neighbour make it large. The box of 90% leaves out the outer 5% of
cells on each axis and shows where the bulk of the group is. Both shares are
the box's area over the 123 by 92 logic tiles, and the last column is the
share of the group's logic cells in the left half. The ``registers`` and
``ethernet`` rows hold what their listed subgroups leave, and ``(top)`` is the
top level's own logic, such as the reset synchronizers and lock filters.

The table is regenerated with

.. code-block:: text

   python3 scripts/floorplan_table.py --rst --source "the routed netlist of runs/pnr-8 (9283a75, seed 3)" \
     build/flow/seed3/routed.json

which fails on a cell without a location, a location it cannot read or one
outside the device, and on a group that holds no placed logic.

.. This table is generated from the routed netlist of runs/pnr-8 (9283a75, seed 3) by scripts/floorplan_table.py --rst.

.. list-table::
   :header-rows: 1

   * - Side
     - Group
     - Logic cells
     - EBR
     - Multipliers
     - Bounding box
     - Share
     - Box of 90%
     - Share
     - Left half
   * - A
     - ``capture``
     - 5,777
     - 1
     - 6
     - X2-101 Y12-93
     - 72%
     - X35-59 Y54-91
     - 8%
     - 100%
   * - A
     - ``capture_window``
     - 381
     - 0
     - 0
     - X23-49 Y53-86
     - 8%
     - X37-45 Y67-83
     - 1%
     - 100%
   * - A
     - ``demodulator``
     - 11,375
     - 21
     - 16
     - X2-65 Y4-93
     - 51%
     - X13-53 Y20-92
     - 26%
     - 100%
   * - A
     - ``transform``
     - 10,475
     - 19
     - 18
     - X2-63 Y19-88
     - 38%
     - X3-54 Y25-62
     - 17%
     - 100%
   * - A
     - ``beams[0]``
     - 7,672
     - 9
     - 5
     - X2-62 Y17-93
     - 42%
     - X4-51 Y29-88
     - 25%
     - 100%
   * - A
     - ``beams[1]``
     - 7,468
     - 9
     - 5
     - X2-63 Y9-87
     - 43%
     - X3-53 Y38-83
     - 21%
     - 100%
   * - A
     - ``equalize.estimate``
     - 5,443
     - 3
     - 0
     - X31-64 Y2-45
     - 13%
     - X38-61 Y5-40
     - 8%
     - 100%
   * - A
     - ``equalize.beams[0]``
     - 4,081
     - 6
     - 10
     - X12-66 Y2-41
     - 19%
     - X25-58 Y4-33
     - 9%
     - 98%
   * - A
     - ``equalize.beams[1]``
     - 4,072
     - 6
     - 10
     - X12-66 Y2-48
     - 23%
     - X23-63 Y2-33
     - 12%
     - 97%
   * - A
     - ``grid``
     - 5,219
     - 8
     - 0
     - X2-71 Y2-84
     - 51%
     - X3-24 Y2-21
     - 4%
     - 100%
   * - A
     - side logic
     - 513
     - 0
     - 0
     - X6-65 Y3-80
     - 41%
     - X10-62 Y11-78
     - 32%
     - 99%
   * - A
     - whole side
     - 62,476
     - 82
     - 70
     - X2-101 Y2-93
     - 81%
     - X4-58 Y5-88
     - 41%
     - 100%
   * - B
     - ``capture``
     - 5,927
     - 1
     - 6
     - X49-124 Y50-93
     - 30%
     - X54-122 Y68-93
     - 16%
     - 26%
   * - B
     - ``capture_window``
     - 214
     - 0
     - 0
     - X64-123 Y51-92
     - 22%
     - X85-95 Y81-91
     - 1%
     - 0%
   * - B
     - ``demodulator``
     - 11,387
     - 21
     - 16
     - X61-124 Y19-93
     - 42%
     - X88-123 Y31-88
     - 18%
     - 1%
   * - B
     - ``transform``
     - 10,473
     - 19
     - 18
     - X59-115 Y2-89
     - 44%
     - X64-83 Y4-61
     - 10%
     - 4%
   * - B
     - ``beams[0]``
     - 7,653
     - 9
     - 5
     - X62-124 Y16-86
     - 40%
     - X68-117 Y32-62
     - 14%
     - 1%
   * - B
     - ``beams[1]``
     - 7,475
     - 9
     - 5
     - X61-122 Y9-88
     - 44%
     - X67-116 Y36-69
     - 15%
     - 1%
   * - B
     - ``equalize.estimate``
     - 5,415
     - 3
     - 0
     - X79-110 Y4-45
     - 12%
     - X83-107 Y15-39
     - 6%
     - 0%
   * - B
     - ``equalize.beams[0]``
     - 4,076
     - 6
     - 10
     - X76-118 Y2-50
     - 19%
     - X80-111 Y6-47
     - 12%
     - 0%
   * - B
     - ``equalize.beams[1]``
     - 4,073
     - 6
     - 10
     - X78-122 Y2-50
     - 19%
     - X83-111 Y3-44
     - 11%
     - 0%
   * - B
     - ``grid``
     - 5,246
     - 8
     - 0
     - X62-124 Y2-92
     - 51%
     - X107-123 Y2-32
     - 5%
     - 0%
   * - B
     - side logic
     - 519
     - 0
     - 0
     - X68-124 Y7-91
     - 43%
     - X70-123 Y35-68
     - 16%
     - 0%
   * - B
     - whole side
     - 62,458
     - 82
     - 70
     - X49-124 Y2-93
     - 62%
     - X65-121 Y6-87
     - 41%
     - 3%
   * - shared
     - ``registers.spi``
     - 530
     - 0
     - 0
     - X48-81 Y81-93
     - 4%
     - X59-78 Y86-93
     - 1%
     - 45%
   * - shared
     - ``registers.sets``
     - 2,482
     - 16
     - 0
     - X46-79 Y36-93
     - 17%
     - X50-68 Y50-90
     - 7%
     - 86%
   * - shared
     - ``registers.timer``
     - 424
     - 0
     - 0
     - X3-74 Y79-93
     - 10%
     - X46-71 Y81-92
     - 3%
     - 84%
   * - shared
     - ``registers.xcvr[0]``
     - 682
     - 0
     - 0
     - X6-66 Y72-93
     - 12%
     - X45-55 Y79-93
     - 1%
     - 100%
   * - shared
     - ``registers.xcvr[1]``
     - 688
     - 0
     - 0
     - X57-111 Y83-93
     - 5%
     - X69-83 Y86-93
     - 1%
     - 1%
   * - shared
     - ``registers``
     - 243
     - 0
     - 0
     - X45-85 Y80-93
     - 5%
     - X55-71 Y88-93
     - 1%
     - 61%
   * - shared
     - ``ethernet.rgmii``
     - 20
     - 0
     - 0
     - X68-124 Y15-81
     - 34%
     - X68-124 Y15-81
     - 34%
     - 0%
   * - shared
     - ``ethernet.receive``
     - 241
     - 0
     - 0
     - X66-124 Y17-84
     - 35%
     - X66-124 Y76-84
     - 5%
     - 0%
   * - shared
     - ``ethernet.transmit``
     - 1,681
     - 0
     - 0
     - X55-124 Y16-92
     - 48%
     - X66-122 Y75-89
     - 8%
     - 0%
   * - shared
     - ``ethernet.g_beam[0]``
     - 647
     - 1
     - 0
     - X47-118 Y3-90
     - 56%
     - X54-88 Y41-89
     - 15%
     - 24%
   * - shared
     - ``ethernet.g_beam[1]``
     - 550
     - 1
     - 0
     - X52-89 Y25-85
     - 20%
     - X56-88 Y45-84
     - 12%
     - 23%
   * - shared
     - ``ethernet.g_beam[2]``
     - 599
     - 1
     - 0
     - X65-95 Y30-87
     - 16%
     - X68-90 Y63-84
     - 4%
     - 0%
   * - shared
     - ``ethernet.g_beam[3]``
     - 580
     - 1
     - 0
     - X51-95 Y27-85
     - 23%
     - X81-93 Y41-84
     - 5%
     - 3%
   * - shared
     - ``ethernet``
     - 2,197
     - 0
     - 0
     - X2-122 Y7-93
     - 93%
     - X32-98 Y26-88
     - 37%
     - 18%
   * - shared
     - (top)
     - 194
     - 0
     - 0
     - X2-124 Y2-93
     - 100%
     - X31-103 Y2-92
     - 59%
     - 43%

The figures below that the table does not give are listed by

.. code-block:: text

   python3 scripts/layout_figures.py build/flow/seed3/routed.json --report build/flow/seed3/report.json

which prints the pads by edge, each side's cells in the other half and outside
its placer region, the rows of the hard blocks, the clock sources and global
buffers, the cells of the top-level synchronizers with the routed delay
between their stages, and the ends and span of the worst path of every clock
and clock pair. It fails on a cell without a readable location inside the
device, a pad off the edges, a missing PLL, global buffer or synchronizer, and
a report without its detailed net timing or critical paths.

The two sides are the same size, 62,476 and 62,458 logic cells, and each fills
41% of the die in its box of 90%. Side A keeps to its half with 241 logic cells
across the middle, 200 of them from its equalizers and channel estimate. Side B
has 2,128 logic cells (3.4%) in the left half. Most of them belong to its
capture (1,535), which spreads along the bottom edge towards the register block
and has 26% of its cells left of the middle, and to its pilot transform (411).

Within a side the order follows the data. The capture boxes are in the bottom
rows (Y54 to Y91 on side A, Y68 to Y93 on side B) and the equalizers and
channel estimates in the top rows (Y2 to Y40 on side A, Y3 to Y47 on side B).
The pilot transform of side A is a band across the middle (Y25 to Y62). Side B's
is a narrow column next to the middle of the die (X64 to X83) that reaches from
the top rows down to Y61. The demodulators cover most of the height of their
half (Y20 to Y92 and Y31 to Y88), and the combiners (``beams[0]`` and
``beams[1]``) overlap both the demodulator and the transform. The side logic of
``receiver_side`` merges the end-of-slot flags of the units, and its bounding
box covers most of the side (X6 to X65 and Y3 to Y80 on side A).

The worst ``dsp_clk`` path of the run is not in a side. It belongs to the MDIO
master of the framer and runs from ``mdio_master.divider`` at X76/Y76 to
``mdio_master.reading`` at X76/Y92, 16 rows apart, but its LUTs lie as far up
as row 11. That is why 9.72 ns of its 11.02 ns is routing, and the path sets
the 90.76 MHz that ``dsp_clk`` reaches in ``runs/pnr-8`` against 122.88 MHz.

Multipliers and block RAM
-------------------------

The design uses 184 EBRs and 140 multipliers. Each side has 82 EBRs and 70
multipliers, and the register block (16 EBRs for the parameter sets) and the
framer (one EBR per beam for the frame memory) take the rest. The table gives
the row of every block, with the number of blocks in the row in parentheses
where there is more than one.

.. list-table::
   :header-rows: 1

   * - Group
     - EBR rows, side A
     - EBR rows, side B
     - Multiplier rows, side A
     - Multiplier rows, side B
   * - ``capture``
     - 82
     - 70
     - 10, 58 (5)
     - 58 (6)
   * - ``demodulator``
     - 46 (3), 70 (13), 82 (5)
     - 46, 70 (11), 82 (9)
     - 10 (4), 58 (12)
     - 34 (12), 58 (4)
   * - ``transform``
     - 22 (9), 46 (5), 70 (5)
     - 22 (14), 70 (4), 82
     - 34 (18)
     - 10 (8), 34 (10)
   * - ``beams[0]``
     - 22, 70 (3), 82 (5)
     - 22, 46 (6), 70 (2)
     - 58 (5)
     - 34 (5)
   * - ``beams[1]``
     - 46 (5), 70 (4)
     - 46, 70 (8)
     - 58 (5)
     - 34 (3), 58 (2)
   * - ``equalize.estimate``
     - 46 (3)
     - 22 (2), 46
     - none
     - none
   * - ``equalize.beams[0]``
     - 46 (6)
     - 22 (6)
     - 10 (10)
     - 10 (8), 34 (2)
   * - ``equalize.beams[1]``
     - 46 (6)
     - 22 (6)
     - 10 (10)
     - 10 (8), 34 (2)
   * - ``grid``
     - 22 (7), 46
     - 22 (6), 46 (2)
     - none
     - none

Side A's 20 equalizer multipliers are all in the top row (row 10), next to the
channel estimates and the grid SRAM controller, but its equalizer EBRs went down
to row 46 (X22 to X73). Side B has 16 of its 20 equalizer multipliers in row 10
and 4 in row 34. Its equalizer EBRs are in row 22 except one (X64/Y46), and
five of them sit in the left part of that row, the farthest at X35. The frame
memories sit in row 82 at X84 to X91, and the parameter sets in row 82 from X31
to X69 with one block in row 70. The hard blocks do not keep to their side as
well as the logic does. Side A has 8 of its 152 blocks in the right half, and
side B has 27 in the left half, 14 of them from its pilot transform. Multiplier
row 34 holds side A's 18 transform multipliers and 34 of side B's, 10 of which
are left of the middle.

I/O-facing logic
----------------

The input and output registers of the LVDS, SRAM and RGMII pins are placed in
the I/O logic of their own pads (``IOLOGIC`` on the side banks, ``SIOLOGIC``
on the top banks), so only the fabric logic behind them is free to move. The
pins come from the Pin and bank plan. The SRAM's ADV/LD output has no I/O
register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pads
     - Fabric logic
     - Box of 90%
   * - Transceiver A
     - X0, Y47 to Y86 (bank 6)
     - ``side_a.capture``
     - X35-59 Y54-91
   * - Transceiver B
     - X126, Y47 to Y86 (bank 3)
     - ``side_b.capture``
     - X54-122 Y68-93
   * - SRAM A
     - Y0, X4 to X65 (bank 0), and X0, Y11 to Y14 (bank 7)
     - ``side_a.grid``
     - X3-24 Y2-21
   * - SRAM B
     - Y0, X69 to X121 (bank 1), and X126, Y11 to Y20 (bank 2)
     - ``side_b.grid``
     - X107-123 Y2-32
   * - RGMII
     - X126, Y35 to Y44 (bank 2)
     - ``ethernet.rgmii``
     - X68-124 Y15-81
   * - Payload computer SPI
     - Y95, X96 to X98 (bank 4)
     - ``registers.spi``
     - X59-78 Y86-93
   * - Transceiver A SPI
     - X0, Y86 to Y89 (bank 6)
     - ``registers.xcvr[0]``
     - X45-55 Y79-93
   * - Transceiver B SPI
     - X126, Y86 to Y89 (bank 3)
     - ``registers.xcvr[1]``
     - X69-83 Y86-93

The pad columns and rows are those of the pads section of the
``layout_figures.py`` listing, and the boxes come from the floorplan table. The
grid SRAM controllers sit under the outer end of their SRAM's pins, below the
address and control pads. Side B's capture reaches its LVDS pins, while side
A's starts at column 35 and leaves the columns next to its pins to the
demodulator and the combiners.

The fabric side of the RGMII interface is small in this netlist.
``ethernet.rgmii`` holds 20 logic cells, the receive registers and a few LUTs,
and they are spread from row 15 to row 81, above and below the pins, so its box
says little. The receive IDDRX1F outputs reach them 1.97 to 3.23 ns after the
``eth_rx_clk`` edge (see the routed paths of the External timing budgets). The
transmit registers belong to ``ethernet.transmit``, whose box starts 31 rows
below the pins. ``eth_rx_clk`` passes with 130.77 MHz against 125 MHz.
``eth_tx_clk`` fails with 110.13 MHz, but its worst path lies inside the framer
(from ``ethernet.transmit.segment`` at X81/Y86 to the queue flag of
``g_beam[3]`` at X92/Y75, 6.89 ns of routing), not between the fabric and the
pins.

The transceiver SPI masters sit in the bottom middle with the register block,
43 to 57 columns from their pins. Their inputs enter through ``sync_bits``, so
the long route from the pin is not timed against ``dsp_clk``. The payload SPI
slave is 18 columns or more to the left of its pins.

Placer regions
--------------

``constr/floorplan.py`` defines one placer region per side. Every cell under
``side_a.`` is kept in columns 1 to 66 and every cell under ``side_b.`` in
columns 60 to 125, over rows 1 to 94, which leaves seven columns of overlap
and keeps the register block and the framer unconstrained. The script is run
by nextpnr's ``--pre-place`` option, and ``make pnr`` does not pass it, so
the run of record and every run through the make targets are placed without
regions. It was tried once, in ``runs/pnr-2``, together with router2, and
gave about the same overuse as the same run without it.

The unconstrained placement of ``runs/pnr-8`` nearly obeys the regions
anyway. Side A has 10 logic cells and 8 hard blocks outside its region, and
side B has 940 logic cells (929 of them in its capture) and 19 hard blocks
outside its own. To try the regions, add ``--pre-place constr/floorplan.py``
to ``PNR_OPTIONS``.

Clocks and resets on the die
----------------------------

The core PLL is placed at its dedicated input in the lower left corner, and
the Ethernet PLL in the upper right. The global buffers (DCCA) are placed
beside the clock's entry point: the core PLL's three clocks and the
transceiver A clock on the left, the transceiver B clock and the RGMII
receive clock on the right, and the Ethernet transmit clock at the top.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source on the die
     - Global buffer
   * - ``dsp_clk``
     - core PLL, X2/Y94 (``EHXPLL_LL``)
     - X3/Y46, ``LDCC3``
   * - ``loop_clk``
     - core PLL
     - X3/Y46, ``LDCC6``
   * - ``sram_clk``
     - core PLL
     - X3/Y46, ``LDCC0``
   * - ``cap_a_clk``
     - pad X0/Y47
     - X3/Y46, ``LDCC1``
   * - ``cap_b_clk``
     - pad X126/Y47
     - X123/Y46, ``RDCC3``
   * - ``eth_rx_clk``
     - pad X126/Y44
     - X123/Y46, ``RDCC1``
   * - ``eth_tx_clk``
     - Ethernet PLL, X125/Y4 (``EHXPLL_UR``)
     - X67/Y0, ``TDCC0``

The design uses seven global buffers, one per clock, and resets reach their
domains through the registered reset tree of the Clock and reset plan (Resets,
Reset tree). nextpnr treats the global network as ideal, so the buffers'
places do not show in the timing report.

The reset synchronizers of the top level and the two lock filters were placed
in the bottom middle, near the register block (X56 to X96, Y79 to Y93),
except for ``dsp_reset_sync`` and the three Ethernet synchronizers. The two
flops of ``dsp_reset_sync`` sit together at X50/Y11, while the LUT that feeds
them stayed at X56/Y88. ``eth_link_reset_sync`` sits at X101/Y8, and the two
flops of ``eth_rx_reset_sync`` at X43/Y9 and X55/Y15, 1.85 ns apart. The first
and second flip-flops of ``eth_tx_reset_sync`` were placed at X9/Y75 and
X55/Y18, 46 columns and 57 rows apart, because nothing in the constraints
keeps the flops of a synchronizer together. The route between them is 5.25 ns
of the 8.00 ns ``eth_tx_clk`` period in the routed report, and that time is
lost to the first flop for settling. A placement constraint for the common
crossing cells would avoid it.
