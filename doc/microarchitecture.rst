.. ===========================================================================
.. microarchitecture.rst      Units of the cell searcher and their ports
.. ===========================================================================

###############################
Cell searcher microarchitecture
###############################

1 Units
=======

The RTL is one module per file in ``rtl/``. Every unit on clk uses
``rst_n`` as an asynchronous active-low reset on its control registers;
datapath registers need no reset. Pulses are one clk cycle long. A memory
bundle is the port set of ``sram_256x32``: ``cs``, ``we``, ``addr[7:0]``,
``wdata[31:0]`` out and ``rdata[31:0]`` in, with the read latency of
specification section 6.

==================  =======  ================================================
Module              Clock    Function
==================  =======  ================================================
cell_searcher       both     top: units, memories, clock gates, resets, scan
sample_in           clk      skid register, strobe, frame counter
dechirp_nco         gated    second-order NCO and rotator, window control
npss_history        clk      capture writes, history reads, NSSS forwarding
rate_estimator      gated    products, CORDIC angles, frequency combination
fft_engine          gated    radix-2 butterfly, replica load, peak, RE
                             extraction, owner of u_fft_ram0 and u_fft_ram1
lane_scheduler      clk      groups, RE broadcast, update issue, pass timer
nsss_lane           gated    one hypothesis: ZC, Hadamard, rotation, MAC,
                             energy
energy_store        clk      EU0 to EU3, forwarding, owner of u_eng_ram0..3
peak_picker         clk      running maximum and result register
search_control      clk      search sequencer, locks, ends, timeout
apb_regs            pclk     APB slave, registers, interrupt
cdc_handshake       both     request and acknowledge crossing of a data word
sync_2ff            any      two-flop synchronizer
reset_sync          any      reset synchronizer with test bypass
sram_256x32         clk      macro wrapper with read data register
clock_gate          clk      sky130_fd_sc_hd__sdlclkp wrapper
npss_replica        --       replica table (generated)
twiddle_rom         --       W256 table (generated)
zc_rom              --       Zadoff-Chu table (generated)
nco_rom             --       rotator table (generated)
==================  =======  ================================================

2 Unit ports
============

Directions are seen from the unit. Widths are 1 unless given. The memory
read requests (``rd_en``, ``rd_mask`` and ``rd_addr``) carry the bank mask
as one bit a bank, and the memory bundles are ports named ``hist0_cs`` and
so on.

2.1 sample_in
-------------

=================  ===  =====  =============================================
Port               Dir  Width  Meaning
=================  ===  =====  =============================================
smp_*              --   --     the top-level sample ports
s_valid, s_ready   out  1      output stream handshake (s_ready is in)
s_re, s_im         out  12     sample
s_strobe           out  1      the sample carried smp_strobe
s_pos              out  12     frame position 0..2399 of the sample
s_frame            out  8      frame number of the sample
s_aligned          out  1      the frame counter is aligned
accepted           out  1      pulse per accepted sample
=================  ===  =====  =============================================

``smp_ready`` is a register (two-entry skid buffer). Tags are given at
acceptance.

2.2 dechirp_nco
---------------

=================  ===  =====  =============================================
Port               Dir  Width  Meaning
=================  ===  =====  =============================================
s_*                in   --     stream from sample_in (s_ready out)
win_position       in   12     position of the marked sample
win_frame          in   8      frame number of the marked sample
win_pend           in   1      stall the marked sample
win_take           in   1      start the window at the marked sample
win_freq           in   40     F40
win_rate           in   20     R40
d_valid, d_ready   out  1      output stream handshake (d_ready is in)
d_re, d_im         out  12     raw sample
d_rot_re, _im      out  13     rotated sample (valid with d_nsss)
d_strobe           out  1      tag
d_pos, d_frame     out  12, 8  tags
d_aligned          out  1      tag
d_nsss             out  1      the sample lies in a taken window
d_first            out  1      the sample is the first of its window
active             out  1      clock enable of this unit
=================  ===  =====  =============================================

The marked sample stalls while ``win_pend`` is 1. If ``win_take`` is 1 when
it moves, it and the 239 samples after it form the window, which a counter
of window samples closes, so a window may cross the end of a frame.

2.3 npss_history
----------------

=================  ===  =====  =============================================
Port               Dir  Width  Meaning
=================  ===  =====  =============================================
d_*                in   --     stream from dechirp_nco (d_ready out)
cap_en             in   1      captures are allowed (search running)
lock               in   2      bank is being read or queued for reading
cap_done           out  1      pulse: a capture of 244 words ended
cap_frame          out  8      its frame number (bank = cap_frame[0])
cap_position       out  12     frame position of its strobe sample
win_done           out  1      pulse: the last window sample was written
est_rd_*           in   --     history read request of rate_estimator
fft_rd_*           in   --     history read request of fft_engine
rd_data0, _data1   out  32     read data of bank 0 and 1, latency 1
nw_valid, _ready   out  1      NSSS sample write to fft_engine
nw_addr            out  8      window word, 0 with d_first
nw_data            out  32     rotated sample, complex word
hist0, hist1       --   --     memory bundles of u_hist_ram0 and 1
=================  ===  =====  =============================================

Every moving sample passes a two-sample delay line (2 x 24 bits, cleared by
``rst_n``), and the capture writes take its older entry. The write of word 0
therefore happens with the strobe sample and stores the sample two before
it, and the write of word 243 happens with the sample 243 after the strobe.
``cap_frame`` is the frame number of the strobe sample plus 1 when
``cap_position`` is 1200 or more (specification section 7.9).

2.4 rate_estimator
------------------

=================  ===  =====  =============================================
Port               Dir  Width  Meaning
=================  ===  =====  =============================================
prod_start         in   1      pulse: form P of the newest capture
prod_bank          in   1      bank of the newest capture
prod_use_prev      in   1      also form Q with the stored P
prod_done          out  1      pulse
a_p, a_q           out  16     angles of P and Q (a_q valid with use_prev)
rd_en, rd_mask,    out  --     history read request
rd_addr
rd_data0, _data1   in   32     history read data
comb_start         in   1      pulse: combine frequency and rate
peak_bin           in   8      b
x_m, x_0, x_p      in   32     X[b-1], X[b], X[b+1]
comb_done          out  1      pulse
freq40             out  40     F40
rate20             out  20     R40
active             out  1      clock enable of this unit
=================  ===  =====  =============================================

The products read history words 2 to 241, one word pair every fourth cycle.

2.5 fft_engine
--------------

=================  ===  =====  =============================================
Port               Dir  Width  Meaning
=================  ===  =====  =============================================
f256_start         in   1      pulse: the ten start trials
f256_bank          in   1      history bank of frame F (F-1 in the other)
f256_done          out  1      pulse
start_offset       out  3      held start o, two's complement
peak_bin           out  8      b of the held start
x_m, x_0, x_p      out  32     X[b-1], X[b], X[b+1] of the held start
rd_en, rd_mask,    out  --     history read request
rd_addr
rd_data0, _data1   in   32     history read data
nw_valid, _ready   in   1      NSSS sample write (nw_ready out), only while
                               idle
nw_addr, nw_data   in   8, 32  write address and data
nsss_start         in   1      pulse: eleven 16-point transforms and RE
                               extraction
nsss_done          out  1      pulse
re_rd_en           in   1      NSSS store read for the lanes
re_rd_addr         in   8      RE index 0..131
re_rd_data         out  32     latency 1
fft0, fft1         --   --     memory bundles of u_fft_ram0 and 1
active             out  1      clock enable of this unit
=================  ===  =====  =============================================

The engine works in slots of four cycles. A trial is the replica load (256
slots), eight butterfly stages (1,024), the peak scan (128), two drain slots
and one peak slot that reads X[b-1], X[b] and X[b+1]. A 4-bit trial counter
runs the ten trials without a gap: even trials read the capture of frame
F-1 and odd trials that of F, and trial t reads history word n + 2 + o for
the start o of index t >> 1 in the order 0, -1, +1, -2, +2. The run takes
10 x 5,644 + 3 = 56,443 cycles (unit test figure ``fft256_cycles``).

The scan compares bin 255 at the edge that starts the peak slot, so the
decision is taken in phase 0 of that slot. An F-1 trial saves its peak
power. An F trial adds it to its own (33 bits) and sets ``better`` when it
is the first F trial or its sum is larger than the held sum. The same edge
loads the held sum, ``start_offset`` and ``peak_bin``, and ``better``
enables the writes of X[b-1] in phase 3 and of X[b] and X[b+1] in phases 0
and 1 of the next slot. The scan's own peak register and power clear in
every load slot. ``rst_n`` and ``f256_start`` clear the trial counter,
``better``, the held sum and ``start_offset``.
--------------------------------

lane_scheduler:

=================  ===  ======  ============================================
Port               Dir  Width   Meaning
=================  ===  ======  ============================================
pass_start         in   1       pulse
first_cell         in   9       range start
last_cell          in   9       range end (empty pass if below first_cell)
rrot               in   2       rotation index r
first_pass         in   1       add to zero
last_pass          in   1       feed the peak picker
scale              in   5       CONFIG.SCALE
pass_done          out  1       pulse after the last write-back
pass_cycles        out  32      cycles of the pass just ended
re_rd_en, addr     out  1, 8    NSSS store read
re_rd_data         in   32      latency 1
grp_start          out  1       with the RE of n = 0
re_valid, re_last  out  1       RE broadcast, re_last with n = 131
re_data            out  32      RE broadcast
lane_cell          out  9 x L   cell of each lane
lane_rho           out  2       (s + r) mod 4, shared by the group
lane_en            out  L       lane has a hypothesis in this group
lane_scale         out  5       scale
eng_valid          in   L       energies, all lanes in the same cycle
eng                in   12 x L
upd_*              out  --      updates to energy_store, one per cycle
lanes_active       out  1       clock enable of the lanes
=================  ===  ======  ============================================

nsss_lane takes ``grp_start``, ``re_valid``, ``re_last``, ``re_data``,
``lane_cell``, ``lane_rho``, ``lane_scale`` and ``lane_en``, and gives ``eng_valid`` and
``eng[11:0]`` a fixed number of cycles after ``re_last``.

2.7 energy_store and peak_picker
--------------------------------

=================  ===  =====  =============================================
Port               Dir  Width  Meaning
=================  ===  =====  =============================================
upd_valid          in   1      update (one per cycle at most)
upd_shift          in   2      s
upd_cell           in   9      c
upd_energy         in   12     E
upd_first          in   1      first pass: add to zero
upd_peak           in   1      last pass: report to the peak picker
sum_valid          out  1      new sum formed in EU2 (registered)
sum_shift, _cell   out  2, 9   hypothesis
sum_value          out  16     new sum
sum_peak           out  1      copy of upd_peak
idle               out  1      no update in flight
eng0 .. eng3       --   --     memory bundles of u_eng_ram0..3
=================  ===  =====  =============================================

peak_picker takes ``clear`` (pulse at the start of the last pass), the
``sum_*`` outputs, and ``emit`` with ``freq[19:0]`` and ``rate[15:0]``. It
gives ``emit_ready`` (the result register is empty) and drives
``res_valid``, ``res_ready`` and ``res_data``.

2.8 search_control, apb_regs and crossings
------------------------------------------

search_control counts a capture as consecutive when its ``cap_frame`` is one
more than that of the previous capture and its ``cap_position`` is equal.
While it decides on a taken frame, it holds both history banks locked from
the product to the end of the trials. The mark ``win_position`` and
``win_frame`` is loaded twice. When the decision starts, it is the sample
958 after the strobe, counted from the strobe's own frame number. When the
NCO is armed, it moves on by 2 + ``start_offset`` to the first window
sample. Each step adds to the position and subtracts 2400 with a carry into
the frame number when the sum reaches 2400. Since the held sample never
lies after the window, an armed window always arrives.

The command crossing carries ``{start, stop, config[23:0], cell_range
[24:0]}`` from pclk to clk. The status crossing carries ``{end_code[1:0],
passes[4:0], pass_cycles[31:0]}`` from clk to pclk at the end of a search.
``busy`` of search_control crosses to pclk through a ``sync_2ff``, which
``rst_n`` clears only in test mode. ``cdc_handshake`` holds its data in a
source register while a four-phase request and acknowledge pass through
two-flop synchronizers. A word is taken when no earlier word waits, or at
the edge at which the earlier one's acknowledge is seen, and its request
rises one edge later, once that acknowledge has fallen. The receiver
captures the data when it sees the request high with its acknowledge low,
and gives a one-cycle ``dst_valid``. Each side is cleared at once by its
own reset (``src_rst_n``, ``dst_rst_n``) and at an edge of its clock by the
flag of the other reset (``src_clr``, ``dst_clr``), which holds the request
low or drops the word.
