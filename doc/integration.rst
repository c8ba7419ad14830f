Integration notes
=================

These notes are for the chip's top level. The ports, registers and their
behaviour are in the interface specification. The block is one flat partition
with its own grid up to M9.

Clocks and resets
-----------------

- ``clk`` is 892.85 ps (1.12 GHz) and must come from the chip's clock spine at
  the south-west corner of the block. Insertion inside the block is budgeted at
  350 ps with 80 ps of skew, measured at every register and macro clock pin.
  The routed block's mean arrival at its registers is about 218 ps at SS and
  132 ps at FF, and the port budgets count from it.
- ``hclk`` is the 400 MHz fabric clock and is asynchronous to ``clk``. The
  block times no path between the two beyond the bounded crossings of its own
  handshake.
- ``rst_n`` may be asserted asynchronously. It is released inside the block two
  ``clk`` edges after it rises, and ``clk`` must run while it is low for the
  block to reset.
- ``hresetn`` must be released synchronously to ``hclk``, as the AHB rules
  require. It is timed as an ``hclk`` input with the 1.25 ns budget.
- ``hclk`` must run whenever ``rst_n`` is released, since the core waits for
  the register set before it accepts vectors. At power-up ``hresetn`` must be
  held low for at least 8 ``hclk`` cycles before ``rst_n`` is released,
  because the handshake's flags are reset only on ``hclk`` edges, and a
  request flag that powered up high could otherwise pass an unknown set.

Stream sources
--------------

- The frame store sends the fill stream in group order, one group per block,
  and runs ahead of the motion estimator as far as ``fill_ready`` allows. A
  frame's results need only that frame's groups, so either source may pause
  between frames, or wait for a frame's last result, as long as the core's
  ``FRAME_SIZE`` matches the frames that the sources send.
- A frame size is changed between frames, and block (0, 0) of the new size is
  offered only once ``STATUS.PENDING`` reads 0. After ``hresetn`` the core runs
  the default size from its next frame start. Software that runs another size
  writes it again and restarts both streams with a core reset.
- After a core reset both streams start again at a frame start.
- The fill port's input budget is 490 ps and the vector port's 360 ps, both
  counted from the mean clock arrival at the block's registers. Outputs have
  400 ps.
- ``res_ready`` may stay low for any time. Vectors back up behind it.

Test
----

- ``scan_en`` and ``scan_mode`` are 0 in functional mode. In shift mode both
  clock pins carry the 100 MHz tester clock with ``scan_en`` and ``scan_mode``
  at 1.
- Seven chains run on ``clk`` (``scan_in[6:0]`` to ``scan_out[6:0]``) and one
  on ``hclk`` (``scan_in[7]`` to ``scan_out[7]``). ASAP7's scan flop has only
  an inverted output, so a chain may invert the shifted pattern; the chain
  lengths and inversions are in the run records.

Power
-----

- VDD and VSS are on M9. Sign-off feeds them at the chip's bump array, 50 um
  apart per rail with VDD and VSS offset by half a pitch, and the block's own
  static drop is held within 3% per rail. The chip's top owns the drop above
  the bumps, and the two add.
