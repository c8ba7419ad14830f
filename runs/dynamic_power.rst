Dynamic power
=============

Release 3.0 gates each SRAM macro's clock with its own access enable (plan,
"Dynamic power"). This record gives the gates' place in the tree, the shift
enable of the ``hclk`` registers that the tree's repair needed, the leakage
recovery with the spare plan's patch allowance, and sign-off's power by cause
against release 2.1. Every power figure rests on the macro's typical-only view
and on the stated 1.68 mW a macro, so each is an estimate, and nearly all of
the saving is the view's charge on clock edges without an access.

Release 2.1 by cause
--------------------

Release 2.1's layout was rebuilt from f53a347 in a separate work tree
(``make build/eco/12_final.def build/change/layout/12_final.gds`` at 8
threads). The base's hand-off DEF (sha256 a99d011d331b) and the changed
layout's (25209592ee67) equal those of its sign-off runs 27 and 28. Sign-off's
power check alone on it (``signoff run signoff/cheddar_occ_1250_mark_clear.toml
--only power``) gave 64.252 mW, as run 27 did, and its per-instance figures
are the "before" column of the table at the end (``make power-by-cause``).

Macro clock gates in the tree
-----------------------------

The SRAM wrapper's ``occ_clock_gate`` (``ICGx1``, test enable on ``scan_en``)
drives the macro's clock pin through a ``BUFx12f``. The tree stage takes the
ten gates off ``clk`` before the tree is built and hangs each, afterwards, on
the net ``macro_gate_level`` levels above the input of the register leaf
nearest its macro, only on a net that no other clock gate feeds. With the
estimated wires after the tree's repair, at SS:

==========================  ==============  ===========
macro gate on               clk insertion   clk skew
==========================  ==============  ===========
the leaf's input (level 0)  289.9 ps        55.4 ps
one level up (level 1)      260.4 ps        25.9 ps
==========================  ==============  ===========

On the leaf's own input the gate and its buffer came one gate delay behind
the registers beside it. One level up they take the place of a tree buffer
and a leaf. The flow's log for the layout of this release:

.. code-block:: text

   u_window_f1.u_odd.u_macro gated by u_window_f1.u_odd.u_gate.u_icg on clknet_leaf_1_clock_trunk_net_3, 47.9 um from the pin, 1 levels above the leaf
   u_row_store.u_low.u_macro gated by u_row_store.u_low.u_gate.u_icg on clknet_3_2_0_clock_trunk_net_3, 20.3 um from the pin, 1 levels above the leaf
   (eight more lines of the same form)

``make check-clock`` on the hand-off layout, with extracted wires and every
gated branch counted, the macro clock pins among the 6,159 pins of ``clk``:

.. code-block:: text

   clk at SS: 6159 clock pins, insertion 269.5 ps (limit 350), skew 25.7 ps (limit 80)
   hclk at SS: 218 clock pins, insertion 89.1 ps (limit 350), skew 5.3 ps (limit 80)
   clk at FF: 6159 clock pins, insertion 156.3 ps (limit 350), skew 16.0 ps (limit 80), latest u_window_f3.u_odd.u_macro/clk

Release 2.1 had 275.0 ps and 30.1 ps at SS. ``make checks-bad`` hangs one
macro gate below a register file entry's gate in a copy of the DEF, and the
clock check fails on it ("passes 2 clock gates").

Shift enable of the hclk registers
----------------------------------

With the gates in place the first layout's tree repair ended at -2.4 ps at
SS, on ``scan_en`` into the ``SE`` pins of registers on ``hclk``. The flow
times ``scan_en`` against the mean ``clk`` arrival with its 400 ps budget, and
the ``hclk`` registers are clocked some 170 ps earlier, so their ``SE`` pins
have about 95 ps from the port where the ``clk`` registers have 350; the
repairs of the large ``clk`` tree had built the enable's buffer tree deep.
The tree repair stage now gives the 200 ``hclk`` loads (their ``SE`` pins and
the spare ``hclk`` clusters' enable buffers) a branch of their own from the
port, one ``BUFx16f`` at their centre, ahead of the repairs. The stage then
ended at +26.1 ps at SS with +9.9 ps of hold at FF, and the routed layout
before the recovery at +23.6 ps and +8.0 ps.

Leakage recovery and the patch allowance
----------------------------------------

Since this release the recovery keeps min(slack before it, 125 ps) on every
endpoint of a class that the spare plan lets a patch enter (plan, "Leakage
recovery"). The first form of that rule also counted a cell's room from
125 ps wherever the cell drove any path to such an endpoint. On the first
layout with the gates it let between 217 and 242 flops go to RVT in its
trials, against some 3,100 in release 2.1, because nearly every flop starts
a path into a patch class, and the grade's sign-off (run 29) failed only its
``leakage_power_mw`` goal, 1.3237 mW against 1.3215; the mission's (run 30)
gave SIGNOFF PASS. The rule now counts a non-endpoint pin's room from the
guard band, as before, and the timer takes back any swap that brings an
endpoint of a patch class below its target; an endpoint already short of
125 ps may lose 2 ps (``patch_short_loss``), since a swapped flop moves every
flop on its clock leaf by a fraction of a picosecond. On this release's
layout the recovery kept 23,617 swaps in seven rounds, 2,723 of the 6,367
flops went to RVT, and ``make leakage`` gives the cells 25.281 uW at TT
against 63.036 uW before it (226.3 against 515.0 uW at SS).

``make patch-room`` on the same layouts, functional setup endpoints at SS
with at least 125 ps: every patch class 98.3% after the recovery and 98.2%
before it, every functional endpoint 77.6% and 86.6% (plan, "Spare cells and
metal-only changes", for each class).

Power by cause
--------------

``make power-by-cause POWER_BEFORE=...`` on release 2.1's power run above and
the grade's sign-off run of this release (run 31), in mW at 800 ps on
the sustained workload (13,869 ns):

==============================  ========  ========  ========
cause                             before     after    change
==============================  ========  ========  ========
macros' stated power               16.80     16.80     +0.00
macro clock pins                   33.64     12.28    -21.36
macro leakage and other pins        1.43      1.42     -0.00
registers                           6.08      6.09     +0.01
clock tree                          3.16      2.83     -0.33
other logic                         3.15      3.04     -0.10
total                              64.25     42.47    -21.78
==============================  ========  ========  ========

Registers by unit after, in mW: u_sched 0.83, u_research 0.70, u_window_f2
0.52, u_window_f1 0.51, u_fill_slice 0.51, u_fill 0.51, u_anchor 0.48,
u_row_store 0.40, u_window_f3 0.35, u_window_f0 0.33, u_cand_rf 0.27,
u_cfg_cdc 0.20, and under 0.1 each for the rest.

The total is 33.9% below release 2.1 and 5.5 mW under the goal of 48.0 mW;
the plan estimated 42.7 mW. The macro clock pins drew 21.36 mW less, the clock
tree 0.33 mW less (the macro branches' buffers toggle only in enabled cycles)
and the other logic 0.10 mW less. Of the saving, 21.36 mW is the view's charge
on edges without an access, which a compiled memory would largely not draw;
the rest, 0.43 mW, is the clock tree, the logic and the macros' other pins. The mission's configuration gave
38.18 mW at 892.85 ps (run 32), against 57.71 mW for release
2.1 (run 28).
