Kawarau-CTG integration notes
=============================

``ctg`` is one hard block with twelve SRAM macros inside. It sits between the
registration block, which streams pixels into its west edge, and the template
store, which takes records from its east edge. Both exchange data with it
system-synchronously on ``clk``. The ports, registers and behaviour are in the
interface specification (doc/interface.rst).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 70 8

   * - Edge
     - Ports
     - Pins
   * - West
     - ``pix_tdata[799:0]``, ``pix_tvalid``, ``pix_tuser[1:0]``, ``pix_tlast``, ``pix_tready``
     - 805
   * - East
     - ``tmpl_tdata[63:0]``, ``tmpl_tvalid``, ``tmpl_tlast``, ``tmpl_tready``
     - 67
   * - South
     - AHB-Lite with ``hclk`` and ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``rst_n``
     - 131
   * - North-east corner
     - ``clk``
     - 1

Signal pins are on met2 and met3. Every input is taken by a buffer or a
register next to its pin, and every output is driven from one.

Clocks and timing
-----------------

* ``clk`` enters at the north-east corner, where the chip's clock spine ends.
  The block's tree is held to 4.5 ns of insertion delay and 0.6 ns of skew at
  every corner, and the port registers to 0.25 ns of the mean arrival, so the
  neighbours can count their budgets from that mean.
* Budgets outside the block, from the mean clock arrival at ss_100C_1v60:
  3.8 ns on the pixel stream, 4.8 ns on the template stream, 9 ns each way on
  AHB-Lite against ``hclk``. In shift mode every port has 8 ns at 25 MHz.
* ``hclk`` (50 MHz) is asynchronous to ``clk``. No path between them needs a
  relation at the chip level.

Resets
------

* ``rst_n`` is asynchronous at the pin and must be low for at least four
  ``clk`` periods with ``clk`` running. The block enters and leaves reset on
  ``clk`` edges. ``pix_tready`` then stays low until the threshold set has
  crossed from the ``hclk`` side, which takes a few ``hclk`` periods once
  ``hresetn`` is high.
* ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires. It
  returns the thresholds to their defaults for the strips that start after it.
* The two resets are independent. The specification states what each alone
  does to the other domain.

Test
----

``scan_en`` and ``test_mode`` are both 0 in mission mode and both 1 in shift
mode. ``test_mode`` holds the synchronized resets released. Sixteen chains
run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 hold the ``clk``
flops and chain 15 the ``hclk`` flops, so no chain crosses a clock domain and
no lockup latch is needed.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
macros' ``vccd1`` and ``vssd1``. Its grid has met4 straps between the macros
and met5 straps over the whole core, and the chip's grid joins it at the met5
strap ends on the west and east edges. Signals use met1 to met4 only, so the
chip may route over the block on met5 only where its own straps leave room.
The static drop inside the block is held to 3% of 1.8 V per rail with the
SRAMs at 6 mW (256x32) and 9 mW (512x32). The chip's own drop adds to it, so
the chip's budget must leave the block that share.
