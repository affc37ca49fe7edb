=====================================
Abashiri-PEA Interface
=====================================

1 Tile Ports
============

All stream ports follow AXI4-Stream and the register port follows AXI4-Lite. A
transfer takes place on a rising clock edge at which valid and ready are both
high. Every output is driven by a flop with no gate between it and the pin,
apart from the constant bits of ``s_axil_bresp`` and ``s_axil_rresp``, and each
ready input loads only the register stage of its own port.

Every port refuses transfers while the logic behind it is in reset. Its ready
and valid outputs are low from the third rising edge of its clock after its
reset input falls until that logic has left reset. Section 8.2 of the
specification gives every edge of both resets.

The sender of a stream sets TUSER on the first beat of every frame
(``west_tuser``) and of every item (``load_tuser``). The tile needs these marks
only to find the start of the next frame or item after a core reset.

The tile has the ports below.

=====================  =====  =====  ========  ============================================
Port                   Dir    Width  Clock     Function
=====================  =====  =====  ========  ============================================
``clk``                in     1      \-        core clock
``rst_n``              in     1      async     core reset, active low
``axil_clk``           in     1      \-        register clock, ``clk`` divided by two
``axil_rst_n``         in     1      async     register reset, active low
``west_tdata``         in     128    clk       sixteen INT8 activations, byte ``i`` channel ``i``
``west_tvalid``        in     1      clk
``west_tready``        out    1      clk
``west_tlast``         in     1      clk       last beat of a frame (layer input)
``west_tuser``         in     1      clk       first beat of a frame
``east_pass_tdata``    out    128    clk       forwarded ``west_tdata``
``east_pass_tvalid``   out    1      clk
``east_pass_tready``   in     1      clk
``east_pass_tlast``    out    1      clk       forwarded ``west_tlast``
``east_pass_tuser``    out    1      clk       forwarded ``west_tuser``
``east_res_tdata``     out    128    clk       output line, byte ``k`` channel ``k`` of its line
``east_res_tuser``     out    16     clk       nonzero bitmap of the line
``east_res_tvalid``    out    1      clk
``east_res_tready``    in     1      clk
``east_res_tlast``     out    1      clk       last line of a staging bank
``load_tdata``         in     64     clk       template, filter or table beat
``load_tdest``         in     2      clk       target
``load_tvalid``        in     1      clk
``load_tready``        out    1      clk
``load_tlast``         in     1      clk       last beat of an item
``load_tuser``         in     1      clk       first beat of an item
``s_axil_awaddr``      in     8      axil_clk  write address (byte)
``s_axil_awvalid``     in     1      axil_clk
``s_axil_awready``     out    1      axil_clk
``s_axil_wdata``       in     32     axil_clk
``s_axil_wstrb``       in     4      axil_clk  byte enables
``s_axil_wvalid``      in     1      axil_clk
``s_axil_wready``      out    1      axil_clk
``s_axil_bresp``       out    2      axil_clk  OKAY, or SLVERR for a write to ``LAYER`` under ``COMMIT``
``s_axil_bvalid``      out    1      axil_clk
``s_axil_bready``      in     1      axil_clk
``s_axil_araddr``      in     8      axil_clk  read address (byte)
``s_axil_arvalid``     in     1      axil_clk
``s_axil_arready``     out    1      axil_clk
``s_axil_rdata``       out    32     axil_clk
``s_axil_rresp``       out    2      axil_clk  always OKAY
``s_axil_rvalid``      out    1      axil_clk
``s_axil_rready``      in     1      axil_clk
``scan_en``            in     1      \-        0 in ``func``, 1 in ``shift``
``scan_in``            in     12     clk       chain inputs, see section 4
``scan_out``           out    12     clk       chain outputs
=====================  =====  =====  ========  ============================================

2 Registers
===========

2.1 Access
----------

The register port accepts a write in the cycle after both
``s_axil_awvalid`` and ``s_axil_wvalid`` are seen high while no write response
is waiting (``s_axil_awready`` and ``s_axil_wready`` rise together for one
cycle), and then raises ``s_axil_bvalid``. A read is accepted in the cycle
after ``s_axil_arvalid`` is seen high while no read response is waiting
(``s_axil_arready`` is high for one cycle), and ``s_axil_rvalid`` rises in the
next cycle. A response counts as waiting up to and including the edge at which
it is taken. The ready signals come from registers, because the port budgets
leave no room for a path from valid to ready. The read data is the register's
value in the cycle of the address handshake. A write and a read of one
register in the same cycle therefore read the old
value. Bytes are written as ``s_axil_wstrb`` enables them. Unused addresses
and unused bits read 0 and ignore writes. Counters wrap.

A write to ``LAYER`` whose handshake takes place while ``COMMIT`` reads 1 is
ignored, whatever its strobes, and answered with ``SLVERR``
(``s_axil_bresp`` = 2'b10). Every other response is OKAY.

2.2 Map
-------

The register map is below. Offsets are byte addresses. Core status registers
count in the ``clk`` domain and are read without synchronizers.

======  ===============  ====  =======  ===========================================================
Offset  Name             Type  Reset    Fields
======  ===============  ====  =======  ===========================================================
0x00    ``CTRL``         RW    0        [0] ``COMMIT``: write 1 to set, reads 1 until the core takes
                                        the settings, cleared by either reset; [1] ``CLEAR``: write 1
                                        to clear ``COUNT0`` to ``COUNT3`` and ``DROPS``, reads 0
0x04    ``LAYER``        RW    0        [3:0] ``WIDTH_M1`` (W - 1); [7:4] ``HEIGHT_M1`` (H - 1);
                                        [8] ``KERNEL3``; [9] ``RELU``; [13:10] ``GROUPS_M1``;
                                        [18:14] ``TLEN_M1`` (template words per pass - 1); locked
                                        while ``COMMIT`` is set
0x08    ``STATUS``       RO    0xC0     [0] ``LAYER_BUSY``; [1] ``BANK0_FULL``; [2] ``BANK1_FULL``;
                                        [3] ``TEMPLATE_READY``; [4] ``TABLE_READY``;
                                        [5] ``FILL_COMPLETE``; [6] ``WEST_SKIP``; [7] ``LOAD_SKIP``
0x0C    ``DROPS``        RO    0        [15:0] banks dropped
0x10    ``PERF_CYCLES``  RO    0        cycles of the last performance window
0x14    ``PERF_MACS``    RO    0        MACs of the last performance window
0x18    ``PERF_STARVE``  RO    0        starved lane cycles of the last window
0x1C    ``PERF_OFFER``   RO    0        drain cycles with all four queues holding a result
0x20    ``PERF_QUAD``    RO    0        drain cycles in which four results were taken
0x24    ``COUNT0``       RO    0        [15:0] nonzero weights given to column 0 (0x28, 0x2C, 0x30
                                        for columns 1 to 3)
0x34    ``FMAP``         RO    0        [2k+1:2k] column of filter ``k`` of the last complete set
0x38    ``DEAL0``        RO    0        [4r+3:4r] output row of PE row ``r`` in dealing group 0;
                                        [16+r] PE row ``r`` has a row (0x3C, 0x40, 0x44 for groups 1
                                        to 3)
0x48    ``ROWLAST0``     RO    0        last MAC cycle of PE row 0 (0x4C, 0x50, 0x54 for rows 1 to 3)
0x58    ``LAYERS``       RO    0        [15:0] layers started
0x7C    ``ID``           RO    \-       0x50454100 + ``LANES``
======  ===============  ====  =======  ===========================================================

``WEST_SKIP`` and ``LOAD_SKIP`` are set from a core reset until the front end
or the load port takes a beat with its first-beat mark (specification, sections
4.2 and 5.1). ``FILL_COMPLETE`` is set while the fill-side weight set holds
``GROUP`` filters and has not been swapped in. ``DEAL`` registers of dealing
groups past the last one read 0,
and a null row reads as row 0 with its present bit clear. ``PERF_*`` and
``ROWLAST*`` are cleared when a layer starts and hold their values after its
window closes. ``STARVE``, ``OFFER`` and ``QUAD`` count only inside the window.

3 Outcomes of Meeting Requests
==============================

Where two requests can meet on one address or resource, the outcome is as
below.

=====================================================  ==============================================================
Case                                                   Outcome
=====================================================  ==============================================================
AXI4-Lite write and read of one register in one cycle  The read returns the value before the write.
``COMMIT`` set in the cycle a bank completes           The layer starts in a later cycle on that bank, because the
                                                       start condition is taken from registered state.
``COMMIT`` set while a layer runs                      It stays set and starts the next layer once the running layer
                                                       has broadcast its last word and every column has finished it
                                                       and read out its partial sums.
``COMMIT`` write and ``axil_rst_n`` in one cycle       ``COMMIT`` is cleared.
``COMMIT`` write while the core is in reset            ``COMMIT`` stays clear while the last core reset stage is low
                                                       (specification, section 8.2), and the write is answered OKAY.
``LAYER`` write while ``COMMIT`` is set                Ignored and answered with ``SLVERR``. ``LAYER`` keeps its
                                                       value.
``LAYER`` write in the cycle ``COMMIT`` clears         Ignored and answered with ``SLVERR``, because the write sees
                                                       ``COMMIT`` as it was before the edge.
AXI4-Lite request in the first cycle after a reset     Held until the port's ready rises (specification, section
                                                       8.2), then taken as usual.
Filter beat for a complete fill-side set               Held (``load_tready`` low) until the next group swaps the set
                                                       in.
Template or table beat while a layer runs              Held until the layer has broadcast its last word. Table beats
                                                       are also held while the drain holds a descriptor.
Template or table beat after a complete filter set     Held until the layer that takes the set has broadcast its last
                                                       word, so that layer computes with the template and table
                                                       loaded ahead of the set. A complete set holds nothing while
                                                       the template or table is still loading.
Load beat in the first cycle after a core reset        Refused until ``load_tready`` rises, then dropped up to the
                                                       first beat with ``load_tuser`` set, which starts an item.
Both banks full and a west beat                        Refused (``west_tready`` low) until a bank is freed.
West beat in the first cycle after a core reset        Refused until ``west_tready`` rises, then forwarded east.
                                                       Beats are stored from the first with ``west_tuser`` set, which
                                                       is beat 0 of a frame.
Scale store write while the drain reads it             The drain's read goes first, and the write waits in the
                                                       drain's write queue.
``CTRL.CLEAR`` at a drop or at a filter's last beat    The order is free. The count is cleared, or keeps that one
                                                       event.
Result for a partial-sum address still occupied        The lane waits until the result arbiter has read it.
=====================================================  ==============================================================

4 Scan Chains
=============

The twelve chains are listed below. ``scan_in`` and ``scan_out`` bits stand
on the south edge in this order.

=====  ======================  ==========
Bits   Level                   Clock
=====  ======================  ==========
0, 1   column 0                clk
2, 3   column 1                clk
4, 5   column 2                clk
6, 7   column 3                clk
8, 9   drain                   clk
10     top                     clk
11     top                     axil_clk
=====  ======================  ==========

5 Partition Ports
=================

5.1 PE column
-------------

Every input of a partition is registered inside it and every output is driven
from a register. ``rst_n`` of a partition is the last stage of the core reset
after the top's two partition pipeline registers, sampled synchronously.
Credits are one-cycle pulses, one for each entry freed.
The PE column has the ports below.

=================  =====  ==============  ==============================================================
Port               Dir    Width           Function
=================  =====  ==============  ==============================================================
``clk``            in     1               core clock
``rst_n``          in     1               synchronous reset, active low
``scan_en``        in     1               scan enable
``scan_in``        in     2               chain inputs
``scan_out``       out    2               chain outputs
``cfg_kernel3``    in     1               3 x 3 kernel, static during a layer
``cfg_width_m1``   in     4               W - 1, static during a layer
``grp_start``      in     1               pulse: swap weight sides and load the weight buffer
``grp_loaded``     out    1               pulse: weight buffer loaded
``wt_wr_valid``    in     1               fill-side weight store write
``wt_wr_addr``     in     8               ``lane * 32 + beat``
``wt_wr_data``     in     64              eight weights
``tpl_valid``      in     1               template word
``tpl_word``       in     64              eight taps
``tpl_end``        in     1               last word of a pass
``tpl_credit``     out    1               template queue entry freed (queue of 8 words)
``row_valid``      in     4               row bus beat, bit ``r`` for PE row ``r``
``row_data``       in     128             ``[32r+31:32r]`` four activation bytes
``row_bitmap``     in     16              ``[4r+3:4r]`` their nonzero bits
``row_first``      in     4               first beat of an output row
``row_y``          in     16              ``[4r+3:4r]`` output row number, with ``row_first``
``row_null``       in     4               null row, with ``row_first``
``row_credit``     out    4               pixel queue entry freed (queue of 8 beats for each PE)
``res_valid``      out    1               result
``res_sum``        out    32              32-bit sum
``res_lane``       out    2               lane
``res_pos``        out    8               position ``y * W + x``
``res_credit``     in     1               drain queue entry freed (queue of 4)
``perf_issue``     out    ``4 * LANES``   ``[r * LANES + l]`` lane ``l`` of PE ``r`` issued a MAC
``perf_starve``    out    ``4 * LANES``   the same lane was starved
``idle``           out    1               template queue, windows and lanes empty
=================  =====  ==============  ==============================================================

5.2 Drain
---------

The drain has the ports below.

==================  =====  ===================  =========================================================
Port                Dir    Width                Function
==================  =====  ===================  =========================================================
``clk``             in     1                    core clock
``rst_n``           in     1                    synchronous reset, active low
``scan_en``         in     1                    scan enable
``scan_in``         in     2                    chain inputs
``scan_out``        out    2                    chain outputs
``desc_valid``      in     1                    group descriptor
``desc_group``      in     4                    group number ``g``
``desc_positions``  in     9                    ``H * W``
``desc_relu``       in     1                    ReLU on
``desc_last``       in     1                    last group of the layer
``desc_map``        in     ``16 * LANES``       ``[4(c * LANES + l) + 3 : 4(c * LANES + l)]`` filter of
                                                column ``c`` lane ``l``
``desc_credit``     out    1                    descriptor slot freed (two slots)
``sb_wr_valid``     in     1                    scale store write
``sb_wr_addr``      in     8                    channel
``sb_wr_data``      in     64                   scale and bias word
``sb_wr_credit``    out    1                    write queue entry freed (two entries)
``res_valid``       in     4                    result of column ``c`` at bit ``c``
``res_sum``         in     128                  ``[32c+31:32c]``
``res_lane``        in     8                    ``[2c+1:2c]``
``res_pos``         in     32                   ``[8c+7:8c]``
``res_credit``      out    4                    queue entry freed, one for each column
``out_tvalid``      out    1                    output line
``out_tready``      in     1                    from a register in the top's east strip
``out_tdata``       out    128                  line
``out_tuser``       out    16                   bitmap
``out_tlast``       out    1                    last line of a bank
``perf_offer``      out    1                    all four queues hold a result
``perf_quad``       out    1                    four results taken
==================  =====  ===================  =========================================================
