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

The figures here are read from ``runs/pnr-4``, the netlist of commit
d7e4aad placed and routed on seed 2. The latest routed run, ``runs/pnr-7``
(389664d, seed 4), has the same arrangement by ``scripts/floorplan_table.py``
on its routed netlist: side A lies in the left half and side B, but for
27% of its capture's cells, in the right, the captures at the bottom, and the equalizers and grid
SRAM controllers along the top edge. The tables, paths and distances below
have not been redrawn from it.

.. figure:: ../runs/pnr-4/placement.png

   Placement of ``runs/pnr-4``, one colour per instance. A tile takes the
   colour of most of its cells, and EBRs and multipliers are framed in white.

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

   python3 scripts/floorplan_table.py --rst --source "the routed netlist of runs/pnr-4 (d7e4aad, seed 2)" \
     build/flow/seed2/routed.json

which fails on a cell without a location, a location it cannot read or one
outside the device, and on a group that holds no placed logic.

.. This table is generated from the routed netlist of runs/pnr-4 (d7e4aad, seed 2) by scripts/floorplan_table.py --rst.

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
     - 5,813
     - 1
     - 6
     - X3-89 Y36-93
     - 45%
     - X23-57 Y54-92
     - 12%
     - 100%
   * - A
     - ``capture_window``
     - 374
     - 0
     - 0
     - X14-65 Y50-92
     - 20%
     - X39-50 Y78-89
     - 1%
     - 99%
   * - A
     - ``demodulator``
     - 10,695
     - 21
     - 16
     - X2-62 Y14-93
     - 43%
     - X6-51 Y19-91
     - 30%
     - 100%
   * - A
     - ``transform``
     - 10,365
     - 19
     - 18
     - X2-65 Y14-80
     - 38%
     - X3-56 Y23-62
     - 19%
     - 100%
   * - A
     - ``beams[0]``
     - 6,423
     - 7
     - 5
     - X2-68 Y16-91
     - 45%
     - X6-46 Y30-85
     - 20%
     - 100%
   * - A
     - ``beams[1]``
     - 6,247
     - 7
     - 5
     - X2-59 Y18-87
     - 36%
     - X5-44 Y37-80
     - 16%
     - 100%
   * - A
     - ``equalize.estimate``
     - 5,173
     - 3
     - 0
     - X30-63 Y2-44
     - 13%
     - X33-60 Y13-41
     - 7%
     - 100%
   * - A
     - ``equalize.beams[0]``
     - 4,177
     - 6
     - 10
     - X17-69 Y2-51
     - 23%
     - X30-60 Y3-35
     - 9%
     - 100%
   * - A
     - ``equalize.beams[1]``
     - 4,162
     - 6
     - 10
     - X16-68 Y2-48
     - 22%
     - X28-62 Y3-36
     - 11%
     - 100%
   * - A
     - ``grid``
     - 4,868
     - 6
     - 0
     - X2-68 Y2-73
     - 43%
     - X3-30 Y2-21
     - 5%
     - 100%
   * - A
     - side logic
     - 201
     - 0
     - 0
     - X12-63 Y11-86
     - 35%
     - X13-62 Y18-51
     - 15%
     - 100%
   * - A
     - whole side
     - 58,498
     - 76
     - 70
     - X2-89 Y2-93
     - 72%
     - X5-57 Y6-88
     - 39%
     - 100%
   * - B
     - ``capture``
     - 5,796
     - 1
     - 6
     - X45-124 Y17-93
     - 54%
     - X55-121 Y65-93
     - 17%
     - 27%
   * - B
     - ``capture_window``
     - 380
     - 0
     - 0
     - X69-116 Y62-91
     - 13%
     - X87-93 Y74-90
     - 1%
     - 0%
   * - B
     - ``demodulator``
     - 10,688
     - 21
     - 16
     - X59-124 Y27-93
     - 39%
     - X91-123 Y33-87
     - 16%
     - 1%
   * - B
     - ``transform``
     - 10,365
     - 19
     - 18
     - X54-118 Y9-76
     - 39%
     - X64-103 Y18-53
     - 13%
     - 3%
   * - B
     - ``beams[0]``
     - 6,403
     - 7
     - 5
     - X43-124 Y3-80
     - 57%
     - X67-114 Y12-66
     - 23%
     - 1%
   * - B
     - ``beams[1]``
     - 6,281
     - 7
     - 5
     - X48-124 Y3-83
     - 55%
     - X70-121 Y13-69
     - 26%
     - 0%
   * - B
     - ``equalize.estimate``
     - 5,006
     - 3
     - 0
     - X62-117 Y2-25
     - 12%
     - X66-103 Y4-23
     - 7%
     - 2%
   * - B
     - ``equalize.beams[0]``
     - 4,176
     - 6
     - 10
     - X76-120 Y2-47
     - 18%
     - X81-115 Y5-27
     - 7%
     - 0%
   * - B
     - ``equalize.beams[1]``
     - 4,176
     - 6
     - 10
     - X77-124 Y2-43
     - 18%
     - X86-120 Y2-29
     - 9%
     - 0%
   * - B
     - ``grid``
     - 4,867
     - 6
     - 0
     - X60-124 Y2-76
     - 43%
     - X96-124 Y4-42
     - 10%
     - 0%
   * - B
     - side logic
     - 363
     - 0
     - 0
     - X72-118 Y8-86
     - 33%
     - X77-117 Y8-63
     - 20%
     - 0%
   * - B
     - whole side
     - 58,501
     - 76
     - 70
     - X43-124 Y2-93
     - 67%
     - X65-121 Y6-87
     - 41%
     - 4%
   * - shared
     - ``registers.spi``
     - 500
     - 0
     - 0
     - X50-116 Y55-93
     - 23%
     - X57-85 Y84-93
     - 3%
     - 39%
   * - shared
     - ``registers.sets``
     - 2,492
     - 16
     - 0
     - X30-84 Y29-93
     - 32%
     - X47-75 Y53-87
     - 9%
     - 79%
   * - shared
     - ``registers.timer``
     - 534
     - 0
     - 0
     - X3-81 Y79-93
     - 10%
     - X45-68 Y79-91
     - 3%
     - 90%
   * - shared
     - ``registers.xcvr[0]``
     - 613
     - 0
     - 0
     - X14-70 Y65-93
     - 15%
     - X47-58 Y85-93
     - 1%
     - 99%
   * - shared
     - ``registers.xcvr[1]``
     - 620
     - 0
     - 0
     - X51-111 Y32-93
     - 33%
     - X63-70 Y87-93
     - 0%
     - 11%
   * - shared
     - ``registers``
     - 153
     - 0
     - 0
     - X40-87 Y81-93
     - 6%
     - X49-74 Y84-92
     - 2%
     - 54%
   * - shared
     - ``ethernet.rgmii``
     - 77
     - 0
     - 0
     - X84-124 Y81-85
     - 2%
     - X119-124 Y81-85
     - 0%
     - 0%
   * - shared
     - ``ethernet.receive``
     - 192
     - 0
     - 0
     - X82-123 Y77-85
     - 3%
     - X82-122 Y83-85
     - 1%
     - 0%
   * - shared
     - ``ethernet.transmit``
     - 1,651
     - 0
     - 0
     - X67-124 Y69-92
     - 12%
     - X69-122 Y73-90
     - 9%
     - 0%
   * - shared
     - ``ethernet.g_beam[0]``
     - 598
     - 1
     - 0
     - X45-88 Y24-86
     - 24%
     - X60-77 Y44-77
     - 5%
     - 20%
   * - shared
     - ``ethernet.g_beam[1]``
     - 573
     - 1
     - 0
     - X54-81 Y36-86
     - 13%
     - X62-70 Y44-79
     - 3%
     - 25%
   * - shared
     - ``ethernet.g_beam[2]``
     - 656
     - 1
     - 0
     - X38-84 Y30-89
     - 25%
     - X67-82 Y60-88
     - 4%
     - 1%
   * - shared
     - ``ethernet.g_beam[3]``
     - 693
     - 1
     - 0
     - X57-87 Y31-86
     - 15%
     - X69-86 Y47-80
     - 5%
     - 3%
   * - shared
     - ``ethernet``
     - 2,165
     - 0
     - 0
     - X40-124 Y51-93
     - 32%
     - X69-123 Y74-93
     - 10%
     - 1%
   * - shared
     - (top)
     - 170
     - 0
     - 0
     - X2-124 Y2-92
     - 99%
     - X28-107 Y2-88
     - 62%
     - 48%

The two sides are the same size, 58,498 and 58,501 logic cells, and each fills
about 40% of the die in its box of 90%. Side A keeps to its half with 46 cells
across the middle. Side B has 2,224 logic cells (3.8%) in the left half, most
of them from its capture, which spreads along the bottom edge towards the
register block and has 27% of its cells left of the middle.

Within a side the order follows the data. The capture boxes are in the bottom
rows (Y54 to Y92 on side A), the pilot transforms in a band across the middle
(Y23 to Y62 and Y18 to Y53), and the equalizers and channel estimates in the
top rows (Y2 to Y41). The demodulators run down the outer part of each half
over most of its height, and the combiners (``beams[0]`` and ``beams[1]``)
overlap both the demodulator and the transform. The side logic of
``receiver_side`` merges the end-of-slot flags of the units, and its bounding
box covers most of the side (X12 to X63 and Y11 to Y86 on side A). It holds
the end of the worst ``dsp_clk`` path of ``runs/pnr-4``, where the
demodulator's close read pointer reaches ``ended_slot`` through 9.89 ns of
routing.

Multipliers and block RAM
-------------------------

The design uses 172 EBRs and 140 multipliers. Each side has 76 EBRs and 70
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
     - 58 (6)
     - 58 (6)
   * - ``demodulator``
     - 46 (5), 70 (12), 82 (4)
     - 46 (2), 70 (15), 82 (4)
     - 10 (4), 58 (12)
     - 34 (13), 58 (3)
   * - ``transform``
     - 22 (10), 46 (6), 70 (3)
     - 22 (14), 70 (5)
     - 34 (18)
     - 10 (5), 34 (13)
   * - ``beams[0]``
     - 46, 70, 82 (5)
     - 22, 46 (4), 70 (2)
     - 10, 34, 58 (3)
     - 34 (5)
   * - ``beams[1]``
     - 70 (7)
     - 46, 70 (6)
     - 58 (5)
     - 34 (2), 58 (3)
   * - ``equalize.estimate``
     - 22 (3)
     - 22 (3)
     - none
     - none
   * - ``equalize.beams[0]``
     - 46 (6)
     - 22 (5), 46
     - 10 (10)
     - 10 (10)
   * - ``equalize.beams[1]``
     - 46 (6)
     - 22 (6)
     - 10 (10)
     - 10 (10)
   * - ``grid``
     - 22 (6)
     - 22 (4), 46 (2)
     - none
     - none

All 40 equalizer multipliers are in the top row, next to the channel
estimates and the grid SRAM controllers, and the frame memories and
parameter sets share the middle of row 82 (X37 to X82). The hard blocks do not
keep to their side as well as the logic does. Side A has 4 of its 146 blocks
in the right half, and side B has 28 in the left half, 17 of them from its
pilot transform. The two pilot transforms share multiplier row 34, and side B
takes 7 of its 13 multipliers in that row from the left half. Four EBRs of
side B's equalizers sit in the left part of row 22, the farthest at X19.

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
     - X23-57 Y54-92
   * - Transceiver B
     - X126, Y47 to Y86 (bank 3)
     - ``side_b.capture``
     - X55-121 Y65-93
   * - SRAM A
     - Y0, X4 to X65 (bank 0), and X0, Y11 to Y14 (bank 7)
     - ``side_a.grid``
     - X3-30 Y2-21
   * - SRAM B
     - Y0, X69 to X121 (bank 1), and X126, Y11 to Y20 (bank 2)
     - ``side_b.grid``
     - X96-124 Y4-42
   * - RGMII
     - X126, Y35 to Y44 (bank 2)
     - ``ethernet.rgmii``
     - X119-124 Y81-85
   * - Payload computer SPI
     - Y95, X96 to X98 (bank 4)
     - ``registers.spi``
     - X57-85 Y84-93
   * - Transceiver A SPI
     - X0, Y86 to Y89 (bank 6)
     - ``registers.xcvr[0]``
     - X47-58 Y85-93
   * - Transceiver B SPI
     - X126, Y86 to Y89 (bank 3)
     - ``registers.xcvr[1]``
     - X63-70 Y87-93

The grid SRAM controllers sit right under their data pins, and the captures
are close to their LVDS pins, although side A's capture leaves the first 20
columns to its demodulator. The fabric side of the RGMII interface is the odd
one out. It was placed next to the MAC transmitter, 40 rows below its pins,
so every RGMII signal crosses that distance between its I/O register and the
fabric. Both Ethernet clocks still passed in ``runs/pnr-4`` (147.62 MHz for
``eth_tx_clk`` and 165.56 MHz for ``eth_rx_clk`` against 125 MHz). The
transceiver SPI masters sit in the bottom middle with the register block, 50
to 60 columns from their pins. Their inputs enter through ``sync_bits``, so
the long route from the pin is not timed against ``dsp_clk``.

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

The unconstrained placement of ``runs/pnr-4`` nearly obeys the regions
anyway. Side A has 17 logic cells and 4 hard blocks outside its region, and
side B has 1,000 logic cells (961 of them in its capture) and 19 hard blocks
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
     - X67/Y0, ``TDCC1``
   * - ``dsp_reset``
     - ``dsp_reset_local``, X65/Y4
     - X67/Y0, ``TDCC0``

The last row belongs to the netlist of the run only. The current RTL drops
that buffer and replaces it with the registered reset tree of the Clock and
reset plan (Resets, Reset tree), so it uses seven global buffers. nextpnr
treats the global network as ideal, so the buffers' places do not show in
the timing report.

The reset synchronizers of the top level and the two lock filters were
placed in the bottom middle, near the register block, except for
``dsp_reset_sync`` and the two SRAM synchronizers. ``dsp_reset_sync`` was
pulled to X64/Y7, next to the reset buffer at the top edge, while the logic
that feeds it stayed at Y84. ``sram_b_reset_sync`` sits at X109/Y30 with its
controller. The first two flip-flops of ``sram_a_reset_sync`` were placed at X35/Y85 and X2/Y16, nearly
the height of the die apart, because nothing in the constraints keeps the
flops of a synchronizer together. The route between them is 5.30 ns of the
6.51 ns ``sram_clk`` period in the routed report, and that time is lost to
the first flop for settling. A placement constraint for the common crossing
cells would avoid it.
