Kawarau-CTG units and their interfaces
======================================

The block is one flat level, ``ctg``, built from the units below. Each unit
is one module in ``rtl/``. Shared sizes and the record layout are in
``rtl/ctg_pkg.sv``. Every unit runs on ``clk`` except the ``hclk`` half of
``ctg_ahb_regs``. Resets are active low and asynchronous at the flop, driven
from the reset synchronizers, so they change only on clock edges.

Data flow
---------

========================== ===================================================================
Unit                       Work
========================== ===================================================================
``ctg_pix_rx``             Registers the beat, drives ``pix_tready`` from a flop, captures the
                           strip's threshold set at its start beat, counts rows and stalls
``ctg_lane`` x4            Sum, base calls, purity and signature of one pixel, fixed latency
``ctg_line_buffer``        Eight 256x32 macros: writes the new row, reads rows y-1 and y-2,
                           runs the zero pass that closes a strip
``ctg_nms``                3x3 maxima of the centre row, qualification, edge flag
``ctg_cand_fifo``          Up to 2 candidates a beat in, 1 item a clock out of a head register
                           loaded a clock ahead, stop request, four clock gates a storage row
``ctg_subpixel``           Quadratic fit on x and y, one pipelined divider per axis
``ctg_merge_split``        Slot window, compare-ahead decision loop, reload, skip, drain and retirement
``ctg_slot`` x SLOTS       One window record and its compare against the next candidate
``ctg_record_queue`` x 2   Pass queue and write stage of merge-split, below 20 slots only
``ctg_cand_list``          Two banks of 512 records, each two 512x32 macros
``ctg_tmpl_tx``            Registered template stream, end-of-strip marker
``ctg_ahb_regs``           AHB-Lite registers, threshold and count handshakes, counters
========================== ===================================================================

Wrappers
--------

Macros, clock gates and synchronizers are reached only through these.

``ctg_sram_256x32`` (one ``sky130_sram_1kbyte_1rw1r_32x256_8``; port 0 writes, port 1 reads)

=============== ===== ==============================================================
Port            Dir   Function
=============== ===== ==============================================================
``clk``         in    Clock of both macro ports
``write_en``    in    Write ``write_data`` to ``write_addr`` at this edge
``write_addr``  in    [7:0]
``write_data``  in    [31:0]
``read_en``     in    Read ``read_addr`` at this edge
``read_addr``   in    [7:0]
``read_data``   out   [31:0], from the capture register at the read pins: valid from the
                      edge after ``read_en`` and held until the next read completes
=============== ===== ==============================================================

A write must never address the word that the read port addresses at the same
edge. The user keeps that rule.

``ctg_sram_512x32`` (one ``sky130_sram_2kbyte_1rw1r_32x512_8``; port 0 only)

=============== ===== ==============================================================
Port            Dir   Function
=============== ===== ==============================================================
``clk``         in    Clock
``enable``      in    Access at this edge
``write_en``    in    With ``enable``: write, else read
``addr``        in    [8:0]
``write_data``  in    [31:0]
``read_data``   out   [31:0], captured at the read pins: valid from the edge after a
                      read and held until the next read completes
=============== ===== ==============================================================

``ctg_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``): ``clk``, ``enable``,
``scan_en`` in, ``gated_clk`` out. The gated clock runs while ``enable`` or
``scan_en`` is high.

``ctg_sync``: ``clk``, ``rst_n``, ``data_in`` in, ``data_out`` out;
parameter ``WIDTH``; two flops in series for each bit, reset to 0.

``ctg_reset_sync``: ``clk``, ``rst_in_n``, ``test_mode`` in, ``rst_out_n`` out.
Two flops without reset sample ``rst_in_n``, so assertion and release both
follow ``clk`` edges. ``test_mode`` high holds ``rst_out_n`` high.

Internal streams
----------------

Lane stream, from ``ctg_pix_rx`` and the lanes to ``ctg_line_buffer``. The
lanes run without stalls and with the fixed latency ``ctg_pkg::LANE_LATENCY``
(clocks from ``rx_valid`` to ``lane_entry``). ``ctg_pix_rx`` gives the beat's
side band on the same edge as its data, and the line buffer delays it by that
latency.

=========================== ===== ==============================================================
Signal                      Width Function
=========================== ===== ==============================================================
``rx_valid``                1     Beat of the current strip, accepted and kept
``rx_data``                 800   Beat data, to the lanes
``rx_start``                1     Start of strip
``rx_end``                  1     End of strip
``rx_last``                 1     End of row
``rx_intensity_min``        15    Strip's set, captured at its start beat, held until the next
``rx_purity_min``           7
``rx_merge_radius``         6
``rx_agree_min``            3
``lane_entry[k]``           32    Lane ``k``'s entry ``{purity, signature, sum}``, valid
                                  ``LANE_LATENCY`` clocks after ``rx_valid``
``rx_stop``                 1     From ``ctg_cand_fifo``: accept no beat at the next edge
=========================== ===== ==============================================================

Refined candidate stream, from ``ctg_subpixel`` to ``ctg_merge_split``
(valid and ready handshake; an item moves when both are high):

=================== ===== ====================================================================
Signal              Width Function
=================== ===== ====================================================================
``item_valid``      1
``item_ready``      1     From merge-split
``item_kind``       2     ``ITEM_CANDIDATE``, ``ITEM_PROGRESS``, ``ITEM_STRIP_START``,
                          ``ITEM_STRIP_END``
``item_row``        10    Centre row within the strip
``item_column``     11    Candidate: its pixel column. Progress: every candidate of
                          ``item_row`` below this column has been sent; 1024 ends the row
``item_record``     64    Candidate record: ``x``, ``y``, ``sum``, ``signature``,
                          ``purity``, ``edge``; ``merges`` is 0
``item_radius``     6     Strip start: the strip's ``MERGE_RADIUS``
``item_agree``      3     Strip start: the strip's ``AGREE_MIN``
=================== ===== ====================================================================

Order on the stream: ``ITEM_STRIP_START``, then for each row of the strip in
order its candidates in column order, each row closed by exactly one
``ITEM_PROGRESS`` with column 1024, then ``ITEM_STRIP_END``. Progress items
with columns below 1024 may stand anywhere between them, with columns that
never fall within a row. The line buffer, NMS and FIFO never drop a row
close or a strip's end.

Template path, from ``ctg_merge_split`` to ``ctg_tmpl_tx`` (valid and ready):
``tmpl_valid``, ``tmpl_ready``, ``tmpl_record[63:0]``, ``tmpl_last`` (last
record of the strip; the all-zero record of an empty strip has it set).

Count events, to ``ctg_ahb_regs`` (each a count to add at that edge):

==================== ===== ==================== ================================
Signal               Width Source               Counter
==================== ===== ==================== ================================
``event_row``        1     ``ctg_pix_rx``       ``ROWS``
``event_stall``      1     ``ctg_pix_rx``       ``STALLS``
``event_candidate``  2     ``ctg_nms``          ``CANDIDATES``
``event_reject``     2     ``ctg_nms``          ``REJECTED``
``event_edge``       2     ``ctg_nms``          ``EDGE``
``event_merge``      1     ``ctg_merge_split``  ``MERGED``
``event_template``   1     ``ctg_tmpl_tx``      ``TEMPLATES``
``event_strip_done`` 1     ``ctg_tmpl_tx``      (takes a snapshot)
==================== ===== ==================== ================================

Thresholds, from ``ctg_ahb_regs`` to ``ctg_pix_rx`` in the ``clk`` domain:
``thr_valid`` (a complete set has arrived since ``clk``'s reset ended),
``thr_intensity_min[14:0]``, ``thr_purity_min[6:0]``,
``thr_merge_radius[5:0]``, ``thr_agree_min[2:0]``: the pending set, which
changes only on the edge that completes a transfer.
