# Placing the receiver after the reset trees

## Cause

After the reset trees, the registered outputs and the hard-block registers
went into every unit, the whole receiver no longer placed. On the netlists of
fe2546d and dd128e6 (the same changes, half merged and merged):

| Run | Placer | Result |
|---|---|---|
| fe2546d, seed 1 | HeAP, attempt limit off | no iteration finished in 50 min, stopped by hand |
| fe2546d, seed 1 | HeAP, default limit | `Unable to find legal placement for cell 'side_a.grid.controller.engine_place_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts` |
| fe2546d, seed 1 | static | strict legalisation did not end in 50 min |
| dd128e6, seed 2 | HeAP, attempt limit off | no iteration finished in 35 min |
| dd128e6, seeds 1, 3, 4, 5 | HeAP, default limit | the same error, each on another flip-flop |
| dd128e6, seed 1 | static | strict legalisation did not end in 68 min |

Every cell named was an ordinary flip-flop. nextpnr's ECP5 legality check
lets the two flip-flops of a slice share one clock enable, and all eight
flip-flops of a logic tile share one clock and one LSR net. A group of
flip-flops with its own LSR net therefore takes whole tiles, and a group of
three takes a tile alone. Counting the groups in the synthesized netlists
(clock, LSR net, asynchronous or not, and clock enable per slice) gives the
fewest tiles the flip-flops need:

| Netlist | Flip-flops | LSR groups | of which LSR from a LUT | Tiles needed (of 10,455) |
|---|---|---|---|---|
| d7e4aad (`runs/pnr-4`, placed) | 63,734 | 506 | 383 | 8,355 |
| a646229 | 64,764 | 697 | 451 | 8,584 |
| a646229, gated resets folded | 64,764 | 303 | 57 | 8,319 |

The flip-flops whose LSR is a LUT output have a synchronous reset that is a
logic function (`reset || clear`, say). At a646229 they were 5,972 in 451
groups and alone cost about 300 tiles beyond their own size. The reset copies
themselves (29 groups after synthesis, 1,353 flip-flops) cost about 19.

## Fix

Synthesis now stops at `map_ffs`, legalises every synchronous-reset
flip-flop whose reset does not come straight from a register into a plain
flip-flop with the reset in its data logic, and goes on (`FOLD_GATED_RESETS`
in `mk/flow.mk`, commit 751374b). The RTL is unchanged, so the benches are
unaffected. A second variant that folded every synchronous reset needed only
8,184 tiles but added 10,900 LUT4s, and was not used.

| Netlist of a646229 | LUT4 | LUT positions | Flip-flops | Tiles needed |
|---|---|---|---|---|
| as before | 40,613 | 65,194 | 64,764 | 8,584 |
| gated resets folded | 44,724 | 69,299 | 64,764 | 8,319 |
| every synchronous reset folded | 51,517 | not packed | 64,734 | 8,184 |

With the fold, HeAP (attempt limit off, `--parallel-refine --threads 3`)
passed its first legalisation in 253 s on seed 1 and 225 s on seed 2, and
with the default attempt limit in 332 s on seed 3 (`--threads 2`).

HeAP finished in 2,088 s, 2,019 s and 1,791 s on seeds 1, 2 and 3, on a
machine carrying other runs, and router1 then started on all three. None of
them had finished routing when this record was written, so only the placer's
estimate after the refinement is known. It is pessimistic: on the netlist of
d7e4aad, seed 2, it gave 62.76 MHz in dsp_clk where routing reached 89.37.

| Clock (MHz) | d7e4aad, seed 2 (`runs/pnr-4`) | a646229 folded, seed 1 | seed 2 | seed 3 | Target |
|---|---|---|---|---|---|
| dsp_clk | 62.76 | 72.46 | 72.25 | 69.59 | 122.88 |
| sram_clk | 112.98 | 103.89 | 117.51 | 116.66 | 153.6 |
| loop_clk | 77.02 | 83.35 | 86.71 | 77.88 | 76.8 |
| eth_tx_clk | 136.71 | 92.55 | 97.59 | 83.89 | 125.0 |
| eth_rx_clk | 160.03 | 84.81 | 117.91 | 82.64 | 125.0 |
| cap_a_clk | 106.06 | 112.74 | 119.32 | 111.94 | 61.44 |
| cap_b_clk | 71.75 | 107.33 | 103.34 | 101.97 | 61.44 |

dsp_clk's estimate rose by 11 to 15% and loop_clk's a little, while both
Ethernet clocks fell below their target in the estimate on every seed. The
Ethernet unit met 166.67 MHz out of context on three seeds of four, so the
loss is in its placement in the whole die, far from the RGMII pads
(`doc/floorplan.rst` found its fabric side 40 rows from its pins in
`runs/pnr-4` already), and it is the first thing to look at once a routed
report exists.

The placement picture is of seed 3, placed again without routing
(`--no-route --write`, the same estimate as the routed run of that seed). The
sides mix more than in `runs/pnr-4`: side B's pilot transform sits in the
upper middle of the die, beside side A's equalizer, and the Ethernet unit in
the lower middle.

## Not checked

The folded netlist has not been routed, so its Fmax is known only from the
placer's estimate, and its hold is not known. The margin is small: 8,319 tiles is fewer than the 8,355
that d7e4aad needed, and that netlist already needed HeAP's attempt limit
switched off on seed 2.
