Implementation flow
===================

The receiver is built with the open ECP5 flow: yosys ``synth_ecp5`` with the
``read_slang`` front end, ``nextpnr-ecp5`` for the LFE5U-85F, speed grade 8,
CABGA756, and ``ecppack`` for the bitstream. The pin, I/O and clock
constraints are ``constr/cetara.lpf``. Every step is a make target in
``mk/flow.mk`` and writes into ``build/flow``, and ``scripts/flow_report.py``
reads the tools' reports and turns them into one short summary with a verdict.
Each large unit is also placed and routed alone, out of context, by
``mk/ooc.mk``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Main outputs in ``build/flow``
     - Where
   * - ``synth``
     - ``read_slang`` of ``$(RTL)``, ``synth_ecp5 -nowidelut``, ``stat``
     - ``cetara.json``, ``cetara.stat``, ``synth.log``
     - CI
   * - ``pack``
     - ``nextpnr-ecp5 --pack-only`` with the LPF, then the report
     - ``packed.json``, ``pack.log``, ``pack.txt``
     - CI
   * - ``pnr``
     - full place and route on ``SEED`` (1), the placement picture, then
       ``ecppack`` if every clock is met
     - ``routed.json``, ``report.json``, ``cetara.config``, ``pnr.log``,
       ``placement.png``, ``cetara.bit``
     - outside CI
   * - ``pnr-seeds``
     - ``pnr`` on seeds 1 to 4 side by side, one core each, into ``seed<n>``
     - the same files per seed, ``summary.txt`` of each, and ``seeds.txt``
     - outside CI
   * - ``flow-report``
     - ``scripts/flow_report.py`` on the committed seed
     - ``summary.txt``
     - outside CI
   * - ``crossings``
     - ``scripts/crossings.py`` on the committed seed's report
     - none
     - outside CI
   * - ``ooc``
     - out-of-context runs of the large units, six at a time
     - ``build/ooc/<unit>``, ``build/ooc/summary.txt``
     - outside CI
   * - ``flow-report-test``
     - the tests of the report, crossing and picture scripts (``tests/flow``)
     - none
     - CI, as part of ``make pytest``

The synthesized netlist is a file target, so ``pack`` and ``pnr`` rerun
synthesis only when an RTL file has changed (``make pack -o
build/flow/cetara.json`` packs the netlist that is there). ``SYNTH_OPTIONS``,
``PNR_OPTIONS`` and ``SEED`` can be set on the command line for experiments.
The committed values are the ones in ``mk/flow.mk``.

Synthesis
---------

``read_slang`` reads the packages first and then every other file of
``$(RTL)``, with the yosys ECP5 cell library and our ``DP16KD`` model as
library files (``-v``), so the primitives stay black boxes. ``synth_ecp5``
flattens the design, so the ``stat`` listing in ``cetara.stat`` covers the
top only. The breakdown by instance comes from the packed or routed netlist,
where every cell name still starts with its instance path (for example
``side_a.demodulator.``), and ``flow_report.py`` prints it.

Synthesis of the whole receiver took 9 min 20 s and 9 min 38 s of wall time
(``make synth``, yosys reporting 523 s and 440 s of CPU) on the shared build
machine with a load of about 40, and used 2 GB. The largest steps are
``memory_libmap`` (about 95 s) and the 39 runs of ``opt_clean`` (77 s). This
is close to the ten minutes that CI allows the step.

We synthesize with ``-nowidelut``, which keeps yosys from building wide
multiplexers out of PFUMX and L6MUX21. The out-of-context runs of six units
were made both ways on seed 1 (``make ooc``, and the same units with
``SYNTH_OPTIONS=`` into ``build/ooc/widelut``). Without the wide multiplexers
every unit needed fewer LUT positions, 1.7% fewer in all, and Fmax moved
either way by up to 8.4% (the pilot transform missed its target with them),
about as much as a second seed moved the register unit (6.7%). The denser netlist is worth more in
a device that the whole design fills to 85% or more.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``TRELLIS_COMB`` with wide muxes
     - without
     - Fmax with (MHz)
     - without (MHz)
   * - ``fft1024``
     - 4,975
     - 4,856
     - 182.3
     - 179.2
   * - ``ofdm_demod``
     - 6,704
     - 6,541
     - 172.2
     - 168.5
   * - ``pilot_transform``
     - 6,302
     - 6,264
     - 157.2
     - 170.4
   * - ``combiner``
     - 2,500
     - 2,484
     - 171.9
     - 172.5
   * - ``equalizer``
     - 6,362
     - 6,265
     - 112.1
     - 111.5
   * - ``regs_unit``
     - 3,435
     - 3,352
     - 171.3
     - 163.8

We also pass ``-cmp2softlogic``, which builds a comparison with a constant
from LUTs instead of a carry chain. Such a chain needs a feed cell for its
result, and the whole receiver had about 4,700 of them. Synthesized both ways
from the same RTL (commit c0884c9), the packed design took 72,241 LUT
positions without the option and 71,690 with it, and 4,703 feed cells against
4,515.

Synthesis is split at ``map_ffs`` to decide which synchronous resets use the
flip-flop's LSR pin. nextpnr lets the eight flip-flops of a logic tile share
one clock and one LSR net, so every distinct LSR net takes whole tiles. A
reset that is a logic function of several signals (a domain reset or a clear,
say) makes a net of its own with a few flip-flops, and at commit a646229 the
receiver had 451 of them. With them it needed at least 8,584 of the 10,455
logic tiles for its flip-flops, and neither HeAP nor the static placer could
legalise it. ``FOLD_GATED_RESETS`` in ``mk/flow.mk`` maps such resets into
the data logic (``dfflegalize`` without the synchronous-reset cells) and
keeps the LSR pin for resets that come straight from a register, which are
the reset copies and a few crossing flags. The same RTL then needs 8,319
tiles, 4,105 more LUT positions (65,194 to 69,299), and HeAP legalises it on
every seed tried (``runs/pnr-5``).

Pack
----

``pack`` runs nextpnr up to the end of packing with the full LPF and no
``--lpf-allow-unconstrained``. nextpnr stops with an error on any top-level
port that has no ``LOCATE`` (``IO 'x' is unconstrained in LPF``), so a passing
pack shows that every port has its pin and I/O type. nextpnr does not stop
when a cell type is over-used at this stage, so the report does: a design
with more ``TRELLIS_COMB`` than the device holds fails ``make pack``. nextpnr
writes a text configuration only after routing, so CI stops at the packed
netlist. Packing takes about 35 s.

Packing adds LUT positions of its own. A carry chain whose last carry is used
as logic (a comparison, for example) needs an extra CCU2C to bring the carry
out of the chain, and nextpnr adds about 2,400 of them to this design, or
4,800 LUT positions. The report shows them as the difference between the
LUT4s before packing and ``TRELLIS_COMB`` after it.

Place and route
---------------

``pnr`` runs nextpnr on the committed seed with the LPF and neither
``--lpf-allow-unconstrained`` nor ``--force`` nor ``--timing-allow-fail``. A
clock that misses its LPF frequency makes nextpnr exit with an error after it
has written the report, the routed netlist and the text configuration, so the
target keeps that exit status, draws the placement picture anyway and skips
``ecppack``. The bitstream is never committed.

The placer is nextpnr's default (HeAP) on three threads with its
single-threaded refinement, and the router is router1, the default. HeAP's
parallel refinement is off because it made the placement change from run to
run with the same seed, so the committed seed did not fix the layout
(``runs/pnr-9/record.md``). At 89% of the LUT positions
the static placer (``--placer static``) was still legalising after 67
minutes, while HeAP placed the same netlist in 42 minutes
(``runs/pnr-placer/record.md``). router2 lowered the overused wires for
about ten iterations and then let them grow again in every run at 86%, with
and without timing-driven routing and placer regions, while router1 kept
making progress (``runs/pnr-2/record.md``). With its alternative weights the
overuse stopped growing but stayed at 38,000 to 48,000 wires after 20 to 40
iterations (``runs/pnr-9/record.md``). HeAP stops a cell after
cells\ :sup:`2`/8 attempts, a figure that overflows to its floor of 10,000
for this design, so ``--placer-heap-cell-placement-timeout 0`` switches the
limit off. We place and route in one nextpnr process, because routing a
saved placement with ``--no-place`` did not keep the router or the order of
the global buffers. We do not
ask nextpnr for its SVG renders (``--placed-svg``, ``--routed-svg``), because
they grow to several MB for a single FFT core, and the placement picture
below covers what we look at in them.

``pnr-seeds`` implements the release rule. It runs seeds 1 to 4 side by side
and fails unless the committed seed and at least one other pass every check
of the report. All four summaries are kept, and ``seeds.txt`` sets their
figures side by side: the Fmax of every clock, the hold violations and the
bounds on failing endpoints of each seed.

Both targets ask nextpnr for ``--detailed-timing-report``, which adds the
routed delay of every net to each of its loads to ``report.json``. The flow
report counts the net endpoints between clocks from it, and the crossing
check reads it.

Resets
------

The domain resets assert asynchronously and release through a three-stage
synchronizer in their own clock, and every flip-flop takes them as a
synchronous set or reset. ``dsp_reset`` reaches about 8,300 flip-flops on
both halves of the die. Routed as one net from the synchronizer, it was a
single data path of ``dsp_clk`` to the far corners of the device and filled
the local routing everywhere (``runs/pnr-placer/record.md``). Each reset is
now registered twice on its way to the loads, once in ``cetara_top`` and
once at the boundary of every unit, and no copy drives more than about 250
flip-flops (Clock and reset plan, Reset tree). Each copy is then a short net
that the placer can keep next to its loads, and the path from the
synchronizer is timed in two register stages like any other ``dsp_clk``
path.

Synthesis sees the copies as identical flip-flops and ``opt_merge`` would fold
them back into one. ``KEEP_RESET_COPIES`` in ``mk/flow.mk`` (also used by
``mk/ooc.mk``) therefore sets ``keep`` on every flip-flop that drives a wire
under a ``reset_copy`` scope, right after ``proc``. The synthesis target lists
those wires before ``synth_ecp5`` (``reset_copies.txt``) and the
``TRELLIS_FF`` cells that still carry ``keep`` under that name afterwards
(``reset_copies_kept.txt``). The report fails unless the two counts agree,
which also catches a copy that is left without loads, because synthesis
removes it despite ``keep``. Without ``KEEP_RESET_COPIES`` the check fails.

Earlier runs passed ``dsp_reset`` through a ``DCCA`` onto a primary clock
line. The tree makes that unnecessary, and the buffer is gone, so the seven
clocks are the only nets on the global network. nextpnr gives a buffer whose
loads include fabric pins one of the eight primary lines that reach the
fabric (0 to 7), in the order in which it meets the buffers. A further such
buffer finds no line, and nextpnr then marks its net global, leaves it
unrouted and still finishes normally, so the flow report fails a routed
netlist whose ``DCCA`` count differs from the number of nets routed on a
primary line.

Reading the reports
-------------------

``scripts/flow_report.py`` takes the yosys ``stat`` listing, the nextpnr log
and, after routing, the nextpnr JSON report. It prints its tables and ends
with ``All checks passed.`` or one ``FAIL:`` line per problem, and its exit
status is non-zero on any failure.

Utilization
   LUT positions (``TRELLIS_COMB``, which counts each CCU2C as two and the
   pass-through LUTs that packing adds), flip-flops, EBR, multipliers, I/O and
   PLLs as nextpnr counts them after packing, next to the device and to the
   estimate in the requirements' resource table (47,600 LUTs, 122 EBR, 116
   multipliers). The LUT4, CCU2C, DELAYF, IDDRX1F and ODDRX1F counts come from
   synthesis. Going over the estimate is shown, not failed, because the
   overruns are listed in the known issues. Going over the device fails.

Clocks
   The final Fmax of every clock against the clock plan: ``dsp_clk`` 122.88,
   ``loop_clk`` 76.8, ``sram_clk`` 153.6, ``eth_tx_clk`` and ``eth_rx_clk``
   125, ``cap_a_clk`` and ``cap_b_clk`` 61.44 MHz, and ``sram_cap_clk`` 153.6
   MHz if it has loads. nextpnr names a clock after the net that feeds its
   buffer, so ``$glbnet$dsp_clk`` is ``dsp_clk`` and
   ``$glbnet$xcvr_a_clock_p$TRELLIS_IO_IN`` is ``cap_a_clk``. The check fails
   if a planned clock has no Fmax, if a clock is not in the plan, if the LPF
   constrains a clock below its target (an eased target), or if the Fmax is
   below the target. The Fmax in the JSON report must agree with the log, or
   the two files come from different runs.

Failing endpoints
   nextpnr prints only the worst path of each clock and clock pair, and its
   JSON report holds no list of failing paths. The last slack histogram of
   the log counts endpoints by setup slack, one star for a fixed number of
   them and a plus for fewer. The report adds up the bins below zero into a
   lower and an upper bound on the endpoints with negative slack, so a clock
   that misses by one path can be told from one that misses by hundreds.

Hold
   nextpnr 0.11 checks hold on every register-to-register path after routing
   and prints ``N Hold/min time violations`` only when N is not zero, followed
   by at most ten of the paths, each headed by its clock or clock pair. It
   gives no hold slack otherwise, neither in the log nor in the JSON report.
   The report therefore counts the absence of that line as zero, but only in
   a log that reached ``Routing complete`` and ``Program finished
   normally``, and it lists the shown paths by clock pair. nextpnr takes the
   global clock network as ideal, so this is a check of the data paths only
   (the clock insertion is budgeted in the timing budgets).

Longest paths
   The worst path of every clock and of every clock pair from the JSON
   report: its delay split into logic and routing, the slack against the
   constraint where both ends share a clock, the number of logic levels and
   its end cells. Paths between clocks are listed again with the ``Max
   delay`` lines of the log and, given a report written with
   ``--detailed-timing-report``, the number of net endpoints that cross
   between the two clocks. nextpnr does not constrain these paths, and
   ``scripts/crossings.py`` checks them against the clock crossings (Clock and
   reset plan, Clock crossings).

Reset copies
   The number of ``reset_copy`` flip-flops before synthesis and the number
   kept after it (Resets, above). The two must agree.

The summary also lists nextpnr's distinct warnings and, given a packed or
routed netlist, the LUT positions, flip-flops, EBR and multipliers of each
instance. The cells that nextpnr adds in packing have no instance and are
shown as ``(added by nextpnr)``.

A truncated or crashed log, a missing section, a line inside the utilization
block that does not parse, or a stat listing whose cell types do not add up
to its total all fail the report. ``tests/flow`` checks each of these on
inputs derived from a small hand-written log (``tests/cases/flow``).

Placement picture
-----------------

``scripts/placement_png.py`` reads the netlist that nextpnr writes after
placement (``--write``, routed or not) and draws the device's 126 by 95 tile
grid, six pixels a tile, into a PNG of about 30 KB. A logic tile takes the
colour of the instance with the most cells in it, brighter the fuller it is,
and EBR, multiplier and I/O sites are drawn as framed squares in their
instance's colour. Instances are grouped as in the report's table by
instance: the first level of the hierarchy, split one level further wherever
an instance holds more than 10% of the cells, and alike for instances that
differ only in a generate index. Past nineteen groups the smallest share one
grey colour (``others``). The legend gives the cell count of each colour. The
script uses only NumPy and zlib.

Out-of-context runs
-------------------

Each large unit is first closed alone, about a third faster than its clock
(``dsp_clk`` units at 163.84 MHz, ``loop_clk`` at 102.4, ``sram_clk`` at 204.8,
the Ethernet clocks at 166.67 and the capture clock at 81.92 MHz). ``make
ooc`` synthesizes each unit top with the flow's options and runs
``nextpnr-ecp5 --out-of-context`` on seed 1, with the clock targets set by a
pre-pack script (``scripts/ooc_clocks.py``, fed by ``OOC_CLOCKS``). The units
are the FFT core, the demodulator, the pilot transform, the combiner and its
descriptor link, the equalizer, the capture side with its Doppler mixer and
sample reader, the grid SRAM controller, the Ethernet unit and the register
unit.

nextpnr places DELAYF, IDDRX1F and ODDRX1F only on pads, and there are none
out of context. For these runs ``scripts/ooc_io_map.v`` replaces them with
fabric registers on the same clock, and ``tribuf -formal`` turns the MDIO
tristate into logic. The paths into and out of the I/O cells are then timed
against a fabric register, which is close to the real cell, but the DELAYF
tap control of the capture side is left out. The results and the command
lines are in ``runs/ooc/record.md``.

What the flow does not check
----------------------------

The flow does not time the board or the clock network, so the external
interfaces rest on the timing budgets. nextpnr does not constrain the paths
between clocks. ``make crossings`` checks them in the routed report of the
committed seed against the crossing list and its bounds (Clock and reset plan,
Clock crossings), but it does not prove that the crossing cells themselves are
correct, which is the job of their bench. Only the committed seed runs in ``pnr``, and
the other three need ``pnr-seeds``.
