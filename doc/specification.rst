.. ===========================================================================
.. specification.rst      Cell searcher block specification
.. ===========================================================================

##############################
Cell searcher specification
##############################

1 Design
========

The cell searcher finds an NB-IoT cell for the satellite modem without GNSS
assistance. It takes baseband samples at 240 ksps from the front-end
decimator and a coarse NPSS subframe strobe from the neighbouring detector.
It estimates the residual frequency and the Doppler rate from NPSS subframes
10 ms apart, removes both with a second-order NCO, turns each NSSS subframe
into 132 resource elements and correlates them against all 504 cell IDs and
the four frame-timing shifts. Energies are summed non-coherently over 1 to 16
NSSS repetitions, and the best hypothesis leaves the block as one 64-bit
record. Software controls the block over APB on its own clock.

The block is implemented on sky130hd at 75 MHz (ss, 1.60 V, 100 C, with
OCV) as one flat level named ``cell_searcher``. It holds eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The SRAM release withdrew the
512x32 shape, so the four 512-word banks of the earlier plan are rebanked
onto eight 256-word macros, and every memory interface keeps the cycle
latency that it had in the 512-word plan (section 6).

The parameter ``LANES`` sets the number of correlator lanes (3 to 6). It is
set to the value whose placed cell count comes nearest the planned 38,000,
and the implemented value is 3 (runs/ gives the placed counts).

The RTL is frozen with ``LANES`` = 3, and the outline of section 11.1 is
derived from its placed area. A later change to the RTL needs a reason from
a report, a review finding or a failing test, and is recorded with it in
the run records.

2 Clocks, resets and modes
==========================

The clocks and resets are listed in the table below.

=========  ============  ===================================================
Name       Kind          Value
=========  ============  ===================================================
clk        core clock    13.333 ns (75 MHz), setup uncertainty 0.4 ns
pclk       APB clock     40 ns (25 MHz), asynchronous to clk, setup
                         uncertainty 1.2 ns
rst_n      core reset    active low, asserted asynchronously
presetn    APB reset     active low, asserted asynchronously
=========  ============  ===================================================

Hold uncertainty is 0.05 ns on both clocks. The functional mode is
``func``. In the scan shift mode (``shift``) both clocks run at 50 ns with
``scan_en`` = 1 and ``test_mode`` = 1. In the at-speed scan capture mode
(``capture``) both clocks run at their functional periods with ``scan_en``
= 0 and ``test_mode`` = 1, so the resets reach the registers through the
synchronizer bypass, and the port budgets are those of ``func``.

2.1 Reset distribution
----------------------

Each reset port feeds two reset synchronizers, one on each clock. Assertion
is asynchronous and release is synchronized by two flip-flops. Each reset
also reaches the other side as a flag on that side's clock: a two-flop
synchronizer behind the reset synchronizer, whose output changes only at
edges of that clock.

==================  =========  =============================================
Synchronized reset  Clock      Clears
==================  =========  =============================================
core_rst_n          clk        every clk register of the search datapath,
                               and the clk side of both crossings
core_rst_p_n        pclk       feeds the flag ``core_in_reset``
apb_rst_n           pclk       the APB registers, the interrupt and the pclk
                               side of both crossings
apb_rst_c_n         clk        feeds the flag ``apb_in_reset_c``
==================  =========  =============================================

==================  =====  ==================================================
Flag                Clock  Use
==================  =====  ==================================================
``core_in_reset``   pclk   ``STATUS.CORE_RESET``, the end with code 3, and a
                           clear of the pclk side of both crossings at an
                           edge
``apb_in_reset_c``  clk    a clear of the clk side of both crossings at an
                           edge
==================  =====  ==================================================

So every register takes a reset of the other side at an edge of its own
clock, and no register sees it change between edges. Both crossings use a
four-phase request and acknowledge. A reset only lowers a request or an
acknowledge, and a falling request is never taken as a word, so a reset of
one side never makes the other see a word that was not sent. While
``test_mode`` is 1 each synchronizer and each flag passes its port reset
straight through, either port reset clears both ends of both crossings at
once and ``rst_n`` clears the synchronizer of the core's busy flag, so a 0
shifted into a synchronizer stage never clears a domain.

2.2 What each reset does
------------------------

A reset of the core alone (``rst_n`` low, ``presetn`` high) stops a running
search, empties the sample path and the result register, and deasserts
``smp_ready`` and ``res_valid``. Memory contents are kept but are not used
again before they are rewritten. The APB registers keep their values. If a
search was running (``STATUS.BUSY`` = 1) the APB side ends it with end code
3 (core reset) and sets ``IRQ_STATUS.DONE``, unless the search's own end
reaches the APB side first, whole. ``STATUS.CORE_RESET`` reads 1
while the core is in reset.

A reset of the APB side alone (``presetn`` low, ``rst_n`` high) returns the
APB registers to their reset values, deasserts ``apb_pready``,
``apb_pslverr`` and ``irq``, and ends every transfer in both crossings. A
running search continues with the settings it was started with. A command
that is in flight in a crossing when ``presetn`` falls is lost or reaches
the core whole, with the settings of its START. An end event in flight is
lost, and so is an end that the core makes while ``presetn`` is low or in
the 5 ``clk`` cycles after it rises, while the flag ``apb_in_reset_c`` is
still set. ``STATUS.BUSY`` follows the core, so it still reads 1 after the APB
reset while the search runs. An end lost in this way is not reported, and
``BUSY`` falls when the search ends, so the next START is taken.

No port accepts a transfer while the logic behind it is in reset:
``smp_ready``, ``res_valid`` and ``apb_pready`` are 0 from reset flip-flops.
The assertion of a reset clears these flip-flops without a clock edge, so
the outputs listed below take their reset values as soon as the reset
falls, also while both clocks are stopped.

=============  =====  ========
Output         Value  Reset
=============  =====  ========
smp_ready      0      rst_n
res_valid      0      rst_n
apb_pready     0      presetn
apb_pslverr    0      presetn
irq            0      presetn
=============  =====  ========

2.3 Minimum reset length
------------------------

Each reset must be held low for at least 4 cycles of the slower clock (160
ns in ``func``, 200 ns in ``shift``). Assertion reaches the registers of its
own side asynchronously, so the length only has to cover the flag on the
other clock and the edge at which it lowers that side's request, at most 4
cycles of that clock, before the side in reset samples the request again
two edges of its own clock after the release. An access may start in the
first cycle after a reset is released. The APB slave then inserts wait
states until its own reset synchronizer has released (section 8).

In test mode the resets need no clock edge, because the synchronizers and
the flags pass them straight through. Both resets may then be asserted and
released with both clocks stopped, from any power-up state and also while a
search runs. The block starts as after a reset of the minimum length:
``STATUS`` and ``IRQ_STATUS`` read 0, and no command or end that crossed
before the reset is delivered again. ``presetn`` alone may be pulsed in
this way also while a search starts or runs, and ``STATUS.BUSY`` then
follows the core as after any APB reset (section 2.2).

3 Ports
=======

All ports are listed below. Inputs on clk and pclk are sampled on the rising
edge. The edge column gives the side of the block on which the pin is placed.

==============  ===  =====  =====  ===========================================
Port            Dir  Width  Edge   Description
==============  ===  =====  =====  ===========================================
clk             in   1      west   core clock
rst_n           in   1      west   core reset, active low
smp_valid       in   1      west   sample valid
smp_ready       out  1      west   sample accepted when valid and ready
smp_i           in   12     west   in-phase sample, two's complement
smp_q           in   12     west   quadrature sample, two's complement
smp_strobe      in   1      west   with a sample: first sample of an NPSS
                                   subframe
res_valid       out  1      south  result record valid
res_ready       in   1      south  result record taken when valid and ready
res_data        out  64     south  result record (section 7.8)
pclk            in   1      south  APB clock
presetn         in   1      south  APB reset, active low
apb_psel        in   1      south  APB select
apb_penable     in   1      south  APB enable
apb_pwrite      in   1      south  APB write
apb_paddr       in   12     south  APB byte address
apb_pwdata      in   32     south  APB write data
apb_prdata      out  32     south  APB read data, registered
apb_pready      out  1      south  APB ready, registered
apb_pslverr     out  1      south  APB error, registered
irq             out  1      south  interrupt, active high, on pclk
scan_en         in   1      south  scan enable
test_mode       in   1      south  test mode: reset synchronizer bypass
scan_in         in   8      south  scan chain inputs
scan_out        out  8      south  scan chain outputs
==============  ===  =====  =====  ===========================================

``smp_ready``, ``res_valid``, ``res_data``, ``apb_prdata``, ``apb_pready``,
``apb_pslverr`` and ``irq`` come straight from flip-flops. In the RTL
``scan_out`` is tied to 0 and ``scan_in`` is unread; the scan chains are
stitched to them after synthesis.

4 Conventions
=============

4.1 Samples and frame counter
-----------------------------

Every timing rule of the block counts accepted samples, never clock cycles.
A sample is accepted on a rising edge of clk with ``smp_valid`` and
``smp_ready`` both 1. ``smp_strobe`` is read only with an accepted sample.

The front-end is expected to deliver the carrier so that NB-IoT subcarrier
k (0 to 11) lies at (k - 6) x 15 kHz plus the unknown frequency offset.

The frame counter consists of a frame position (0 to 2399) and a frame
number (8 bits, wrapping). It is not aligned after ``rst_n``. The first
accepted sample with ``smp_strobe`` = 1 after ``rst_n`` gets position 0 and
frame number 0, and aligns the counter. Every later accepted sample adds one
to the position, and position 2399 is followed by position 0 of the next
frame number. Later strobes do not move the counter, and the counter keeps
running between searches. The frame parity is bit 0 of the frame number.

4.2 Complex words
-----------------

Every complex word in the memories is ``{re[15:0], im[15:0]}``, with the real
part in bits 31:16. History words hold the 12-bit samples sign-extended to
16 bits. Arithmetic shifts (``>>>``) round toward minus infinity, and
round(x) is floor(x + 0.5). The tables of sections 7.1, 7.3 and 7.5 are
generated by ``model/gen_tables.py``.

4.3 Symbol windows
------------------

An NB-IoT subframe at 240 ksps holds 240 samples. Symbol l (0 to 13) has its
useful part starting at u_l = 960 x floor(l/7) + 10 + 137 x (l mod 7) in
units of 1.92 Msps, and its cyclic prefix is 10 units long for l mod 7 = 0,
else 9. Sample n of the subframe lies at 8n units. The 16-sample window of
symbol l starts at n_l = ceil(u_l / 8), which is d_l = 8 n_l - u_l units
late.

======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
l       3    4    5    6    7    8    9    10   11   12   13
n_l     53   70   87   104  122  139  156  173  190  207  224
d_l     3    2    1    0    6    5    4    3    2    1    0
======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

In the NSSS window n counts from the first window sample, which is accepted
960 + o samples after the strobe sample of the taken frame, where o is the
NPSS start chosen by the strobe refinement (section 7.9). The window then
starts on the first sample of the NSSS subframe, so n_l and d_l hold for
every strobe within the range of section 14.1.

5 Search sequence
=================

Software writes ``CONFIG`` and ``CELL_RANGE`` and then writes 1 to
``CTRL.START``. The search then runs as follows.

1. On each strobe while the search runs, 244 samples are written to history
   bank F mod 2, words 0 to 243. This is the NPSS capture of frame F, whose
   frame number and strobe position are defined in section 7.9. Word n
   holds the sample accepted n - 2 samples after the strobe sample, so words
   0 and 1 hold the two samples accepted before it. These come from a
   two-sample delay line that every accepted sample passes and that
   ``rst_n`` clears. The writes trail the stream by the two samples of the
   delay line, and the capture ends with the sample accepted 243 samples
   after the strobe sample.
2. When the capture of frame F ends and is consecutive to the previous
   capture of the search, that of frame F-1 in the other bank (section
   7.9), the rate estimator forms the product P(F) of the two captures
   (section 7.2). If the capture of frame F-1 formed P(F-1), it also forms
   the second product Q(F) = P(F) x conj(P(F-1)). A capture that is not
   consecutive to the previous one breaks the chain, and the next Q needs
   two new consecutive products.
3. If frame F has the parity selected by ``CONFIG.PARITY`` and Q(F) was
   formed, the NSSS of frame F is taken. The strobe refinement chooses the
   NPSS start o among the five starts from two samples before to two
   samples after the strobe, from the transforms of the captures of frames
   F-1 and F times the NPSS replica (section 7.9). The transform of frame F
   at that start gives the coarse frequency (section 7.3), the frequency and
   rate are combined (section 7.4), and the NCO is loaded. Otherwise the
   NSSS of frame F is not taken.
4. The samples accepted 960 + o to 1199 + o samples after the strobe sample
   of a taken frame are dechirped (section 7.1) and written to the FFT
   buffer, words 0 to 239.
5. After the window the eleven 16-point transforms run and the 132 resource
   elements are written to the NSSS store (section 7.3).
6. The lanes run one pass over the hypotheses of ``CELL_RANGE`` and update
   the energy store (sections 7.5 and 7.6). The first pass of a search adds
   to zero, the later passes add to the stored sums.
7. Steps 1 to 6 repeat. The pass numbered ``CONFIG.REPS`` is the last. In
   it the peak picker tracks the largest sum, and at its end the record is
   loaded into the result register (section 7.8). The search then ends with
   end code 0.

The rotation index of a pass is r = ((F - F0) >> 1) mod 4, where F is the
frame number of its NSSS and F0 that of the first NSSS taken in the search.
It therefore advances past an NSSS that was not taken.

5.1 Flow control
----------------

Every stage from the sample register to the memory writes moves on its own
valid and ready, and the NCO phase advances only on a sample that moves.
``smp_ready`` falls while a stage cannot take the next sample:

* a strobe sample whose capture bank is still being read for the previous
  estimate or decision waits until the bank is free,
* the sample accepted 958 samples after the strobe sample at the datapath,
  in a frame whose NSSS is taken, waits until the decision of step 3 is made
  and the NCO is loaded (958 is the earliest window start),
* a sample of a taken window waits while the FFT engine holds the FFT
  buffer.

The NCO load waits for the FFT buffer, which waits for the previous
transforms, which wait for the NSSS store, which a running pass holds. At
one sample per cycle a pass therefore stalls the sample stream. At 240 ksps
no stall occurs.

5.2 Ends of a search
--------------------

========  ===========  =====================================================
End code  Name         Cause
========  ===========  =====================================================
0         found        the last pass ended and the record was loaded
1         stopped      ``CTRL.STOP`` was written; the search ends when no
                       unit is running, at most one pass later
2         timeout      ``CONFIG.TIMEOUT`` x 2400 accepted samples passed
                       since the start or the last pass without a pass end
3         core reset   ``rst_n`` was asserted during the search
========  ===========  =====================================================

A timeout of 0 disables the timeout. Each end clears ``STATUS.BUSY``, sets
``STATUS.END_CODE`` and ``STATUS.PASSES`` and sets ``IRQ_STATUS.DONE``.
If the result register still holds an earlier record, the end of a search
that found a record waits until that record is taken.

A stop that arrives after the last pass has started does not shorten the
search, which ends with end code 0 and its record when that pass ends. If
the result register then still holds an earlier record, the stop ends the
search with end code 1 and the record of the search is dropped.

A write of 1 to ``CTRL.START`` while ``STATUS.BUSY`` is 1 is ignored.
Writes to ``CONFIG`` and ``CELL_RANGE`` during a search change the
registers but not the running search, which uses the values read at its
start.

6 Memories
==========

Every macro is used on its read-write port 0 alone. Port 1 is deselected
(``csb1`` = 1) and its inputs are tied low. Writes use all four byte lanes.
Each macro sits in an ``sram_256x32`` wrapper, which registers the read data
at the rising edge after the one at which the macro sampled the address.
The read latency is therefore one cycle at every interface, as in the
512-word plan: an address presented at edge E gives data usable after edge
E + 1.

==============  ====================  ========================================
Instance        Replaces (512x32)     Contents and map
==============  ====================  ========================================
u_hist_ram0     NPSS history bank     capture of even frames, words 0 to 243,
                                      word n = sample n - 2 after the strobe
u_hist_ram1     NPSS history bank     capture of odd frames, words 0 to 243,
                                      word n = sample n - 2 after the strobe
u_fft_ram0      FFT and NSSS bank,    256-point working buffer, then NSSS
                lower half            samples, word n = sample n of window
u_fft_ram1      FFT and NSSS bank,    132 resource elements,
                upper half            word = (l - 3) x 12 + k
u_eng_ram0..3   energy banks 0 and 1  2,016 sums of 16 bits, two to a word
==============  ====================  ========================================

The energy entry of hypothesis (shift s, cell c) is e = 504 s + c. Entry e
lies in word w = e >> 1, in bits 15:0 for even e and 31:16 for odd e, bank
w mod 4, row w >> 2.

A build script installs only the released 256x32 macro, and the netlist
check fails on any 512x32 instance.

7 Arithmetic
============

Widths are in bits and all values are two's complement unless stated.

7.1 Dechirp NCO and rotator
---------------------------

The NCO holds a 32-bit phase ph (turns x 2^32) and a 40-bit frequency fr
(cycles per sample x 2^40). The rate word rt is 20 bits (cycles per sample
squared x 2^40). At the first window sample of a taken frame, accepted 960 +
o samples after its strobe sample (section 7.9), ph = 0 and fr = F40
(section 7.4), and for each moving sample of the window::

   p     = ph[31:24]
   y_re  = (x_re * C[p] + x_im * S[p]) >>> 10
   y_im  = (x_im * C[p] - x_re * S[p]) >>> 10
   ph    = ph + fr[39:8]        (mod 2^32)
   fr    = fr + sext(rt)        (mod 2^40)

with C[p] = round(1023 cos(2 pi p / 256)) and S[p] = round(1023 sin(2 pi p
/ 256)). The results fit 13 bits and are stored sign-extended to 16.
Samples outside a taken window are not rotated and do not move the NCO.

7.2 Products and angles
-----------------------

For a capture pair, with a the newer and b the older capture::

   P = sum over n = 2..241 of a[n] * conj(b[n])      (34-bit parts)

Words 2 to 241 hold the 240 samples from the strobe sample on. The products
keep this nominal start whatever the strobe refinement chooses (section
7.9).

A normalized pair is formed from a complex value v with parts of any width:
m = max(abs(v_re), abs(v_im)), s is the smallest shift with (m >> s) < 2^14, and
norm(v) = (v_re >>> s, v_im >>> s). The second product is::

   Q = norm(P(F)) * conj(norm(P(F-1)))                (30-bit parts)

The angle unit is a CORDIC in vectoring mode on norm(v), in units of 2^-16
turn (16 bits, wrapping)::

   if x < 0:  x, y, z = -x, -y, 32768   else  z = 0
   for i in 0..15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   angle = z mod 2^16

with A[i] = round(65536 atan(2^-i) / (2 pi)), that is 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 and 0, and x and y held in 18
bits.
A_P is the angle of P(F) and A_Q that of Q(F).

7.3 FFT engine
--------------

**Replica load.** The 256-point input is
z[n] = (h[n + 2 + o] * conj(r[n])) >>> 6 for n = 0 to 239, where h is the
NPSS capture being transformed and o the NPSS start being tried (section
7.9), and z[n] = 0 for n = 240 to 255. The replica r[n] is the NPSS (root
5, length 11, on subcarriers 0 to 10, cover code 1 1 1 1 -1 -1 1 1 1 -1 1 on
symbols 3 to 13) at the sample times 8n of section 4.3::

   v[n] = c_l x sum over k = 0 to 10 of exp(-j pi 5 k (k + 1) / 11)
          x exp(j 2 pi (k - 6) ((8n - u_l) mod 128) / 128)

for the symbol l (3 to 13) whose prefix or useful part holds the time 8n,
with c_l its cover code, and v[n] = 0 in symbols 0 to 2; r[n] = round(127
v[n] / m) on each part, where m is the largest absolute part of v over the
240 samples. The table is generated by ``model/gen_tables.py`` into
``rtl/npss_replica.sv``.

**Butterfly.** Both sizes use radix-2 decimation in frequency with natural
input order and bit-reversed output order. In each stage with span h, for
each pair (i, i + h) with twiddle W = W256^m::

   t        = x[i] - x[i+h]
   x[i]     = (x[i] + x[i+h]) >>> 1
   x[i+h]   = ((t_re W_re - t_im W_im) >>> 15,  (t_re W_im + t_im W_re) >>> 15)

with W_re = round(16384 cos(2 pi m / 256)) and W_im = -round(16384 sin(2 pi
m / 256)), and results kept to 16 bits (wrapping). In stage st of the
256-point transform, h = 128 >> st and m = j << st for pair offset j. The
16-point transform uses h = 8 >> st and m = (j << st) << 4.

**Peak.** After each 256-point transform the engine finds the bin b (0 to
255, the lowest b on ties) with the largest X_re^2 + X_im^2 over all 256 bins, and
reads X[b-1], X[b] and X[b+1] (indices mod 256). Bin b lies at address
bitrev8(b). The signed
bin is b_s = b - 256 for b >= 128, else b.

**NSSS transforms.** For l = 3 to 13 the 16 words at n_l to n_l + 15 are
transformed in place. Resource element k (0 to 11) of symbol l is::

   kk  = k - 6
   X   = word n_l + bitrev4(kk mod 16)
   RE  = (X * W256^((2 kk d_l) mod 256)) >>> 14        (each part, 16 bits)

and is written to NSSS store word (l - 3) x 12 + k.

7.4 Frequency and rate combination
----------------------------------

From the three bins of section 7.3::

   num   = X[b-1] - X[b+1]
   den   = 2 X[b] - X[b-1] - X[b+1]
   nr    = num_re den_re + num_im den_im
   dd    = den_re^2 + den_im^2
   delta = 0 if dd = 0, else sign(nr) min(16384, trunc(|nr| 2^15 / dd))
   Tc    = b_s x 614400 + ((delta x KAPPA) >>> 15)
   k     = (Tc - A_P + 32768) >>> 16
   T     = k x 65536 + A_P
   F40   = (T x 458129845) >>> 16
   R40   = (A_Q x 190887) >>> 16                         (20 bits)

Tc and T are in units of 100 Hz / 65536, so 614400 is one bin of 937.5 Hz
and 458129845 is 100 Hz in units of 2^-40 cycles per sample. KAPPA is
829216 in place of the 614400 of one bin, because the interpolation reads
low on a transform of 240 samples padded to 256. With this value the
reference model's worst frequency error over offsets of -40 to +40 kHz and
rates of 0 and +-500 Hz/s at 30 dB SNR is 4.3 Hz, against 104 Hz (a missed
100 Hz alias) with 614400.

7.5 Lane
--------

Lane j of a group evaluates cell c = c0 + j with shift s and rotation index
r. Its Zadoff-Chu root is u = (c mod 126) + 3, its Hadamard row is h = 0,
31, 63 or 127 for q = c / 126 = 0, 1, 2 or 3, and its quarter-turn index is
rho = (s + r) mod 4. For each resource element n = 0 to 131 of the NSSS
store::

   n'   = n mod 131,   m = n mod 128
   g    = (u n'(n' + 1) / 2) mod 131
   Z    = (ZR[g], ZI[g]) = (round(127 cos(2 pi g / 131)), round(127 sin(2 pi g / 131)))
   v    = RE[n] * Z                                     (complex, exact)
   v    = v * (-1)^popcount(h & m) * j^((rho n) mod 4)
   C    = C + v                                          (33-bit parts)

g is generated by recurrence, g(n' + 1) = g(n') + u (n' + 1) mod 131. At the
end of the group::

   Cs   = (sat16(C_re >>> SCALE), sat16(C_im >>> SCALE))
   E    = min(4095, (Cs_re^2 + Cs_im^2) >> 19)

where SCALE is ``CONFIG.SCALE`` and sat16 clamps to -32768..32767.

7.6 Energy store
----------------

The lanes of a group give their L energies in consecutive cycles, lane 0
first. Each update of entry e passes four stages, so the write-back lands
four cycles after the index is registered.

=====  =====================================================================
Stage  Work
=====  =====================================================================
EU0    shift, cell and energy registered; e, bank, row and half decoded; the
       read address is driven to port 0 of the bank
EU1    SRAM read; data registered at each bank's pins
EU2    4:1 bank mux, half select, forwarding mux, 16-bit saturating add,
       word merge into the write register
EU3    the write register drives din0, addr0, web0 and csb0; write at the
       next edge
=====  =====================================================================

The new sum is sat16u(old + E), where old is 0 in the first pass of a
search, and sat16u clamps at 65535. The other half of the word comes from
the read data or from the forwarding path.

**Which distances occur.** Updates j and j + d of one group are d cycles
apart and have entries e and e + d of one shift, for L from 3 to 6 and so
for d from 1 to 5. Groups are 132 cycles apart, so no other distance occurs
among in-flight updates (at most 4 cycles). Their words are e >> 1 and (e +
d) >> 1, which are equal only for d = 1 and e even, and differ by at least 1
for d >= 2, so their banks differ for d = 2 or 3 (word difference 1 or 2,
less than 4). Update j reads at its edge 1 and writes at its edge 4.

* d = 1: update j + 1 reads at j's edge 2, before j writes. When both
  entries share a word, EU2 of j + 1 takes the word from j's write register
  (forwarding at distance one). This is the only forwarding path.
* d = 2: update j + 2 reads at j's edge 3, before j writes. The words
  differ, so no forwarding is needed.
* d = 3: update j + 3 reads at j's edge 4, the edge of j's write, in a
  different bank, so no bank reads and writes in one cycle.
* d >= 4: update j + d reads after j has written.

The first of two updates of one word is always an even entry, and the
forwarded word carries its new half and the older half of the read.

7.7 Pass
--------

A pass covers the cells ``CELL_RANGE.FIRST`` to ``CELL_RANGE.LAST`` for each
shift s = 0 to 3 in turn. The cells of one shift are cut into groups of
L consecutive cells, the last group of a shift leaving its unused lanes idle.
Each group reads the 132 resource elements in order, one per cycle, and
the next group follows with no idle cycle. The pass time is counted from the
cycle of its first NSSS store read to the cycle of its last energy write,
both included, and is given by ``PASS_CYCLES``. For the whole range and L =
3 it is 168 x 4 x 132 = 88,704 cycles plus the pipeline.

7.8 Record
----------

The peak picker takes the first largest new sum of the last pass, in the
order of the updates (shift, then cell). The record
is loaded into the result register at the end of the last pass.

=======  ======  ===========================================================
Bits     Field   Meaning
=======  ======  ===========================================================
63:55    cell    cell ID of the largest sum
54:53    timing  shift s of the largest sum, which is the frame-timing shift
                 of the first NSSS of the search
52:33    freq    F40 >>> 20 of the last pass, cycles per sample x 2^20
32:17    rate    R40 >>> 4 of the last pass, cycles per sample^2 x 2^36
16:1     metric  the largest sum
0        tie     1 when a later hypothesis of the pass reached the same sum
=======  ======  ===========================================================

One unit of freq is 0.2289 Hz and one unit of rate is 0.838 Hz/s.
``res_valid`` stays 1 and ``res_data`` is held until the record is taken.

7.9 Strobe refinement
---------------------

The strobe may lie up to two samples either way of the first sample of the
NPSS subframe (section 14.1). The block therefore places every NSSS window
from the strobe of its own capture and chooses the NPSS start among five
candidates before the coarse frequency of a taken frame is estimated.

**Strobe position and frame number.** Each capture latches the frame
position p (0 to 2399, section 4.1) of its strobe sample. The frame number
F of the capture is the frame number of the strobe sample when p is less
than 1200, and one more (mod 256) when p is 1200 or more, so a strobe that
comes before position 0 belongs to the frame that begins there. A capture
is consecutive to the previous capture of the same search when its frame
number is one more (mod 256) and its position p is equal, compared as a
12-bit value. Only a consecutive capture forms P, a capture forms Q only
when the previous capture formed P, and only a frame with Q can be taken
(section 5). The three captures behind a taken frame therefore have their
strobes at the same position, and they carry the same strobe error unless
the received timing moved by a whole sample within 20 ms.

**Trials.** Start o (-2 to +2) lies o samples after the strobe sample, so a
strobe that comes early needs a positive o. The starts are tried in the
order 0, -1, +1, -2, +2. For each start the FFT engine transforms the
capture of frame F-1 and then that of frame F, each with the replica load
of section 7.3 on capture words 2 + o to 241 + o, the 256-point transform
and the peak search. The metric of a start is the sum of the two peak powers
X_re^2 + X_im^2, each 32 bits unsigned, as a 33-bit unsigned sum. Start 0 is
always held first, and a later start replaces the held one only when its
metric is larger. A tie therefore keeps the start tried first, which is 0
before any other, then the smaller error, and -1 before +1. The held start
keeps the peak bin b and X[b-1], X[b] and X[b+1] of its frame F transform.
Both history banks are locked from the end of the capture of frame F to the
end of the last transform, so a strobe sample in that time waits (section
5.1).

The following must hold in the RTL and can be checked in simulation at the
FFT engine's outputs:

* the peak search of each transform covers all 256 bins before its power
  enters the metric, so a peak in bin 255 counts,
* ``rst_n`` and the start of each decision clear the trial counter, the held
  metric and the held start,
* the peak bin and the three values that leave the engine are those of the
  frame F transform of the held start.

The strobe position p and the chosen start o are used as listed in the
table below. A sample accepted d samples after the strobe sample lies at
frame position (p + d) mod 2400, so the held sample and the window can
cross the end of a frame.

=============================  ==========================================  =========
Item                           Samples counted from the strobe sample      Section
=============================  ==========================================  =========
b, X[b-1], X[b], X[b+1]        from the transform of frame F at start o    7.3, 7.4
Sample held for the decision   958 samples after, at the datapath          5.1
NCO load                       at the sample 960 + o after                 7.1
NSSS window                    960 + o to 1199 + o after,                  4.3, 5
                               FFT buffer words 0 to 239
=============================  ==========================================  =========

The symbol windows of section 4.3 count from the first window sample and do
not change. The products P and Q keep the nominal start, capture words 2 to
241. They are formed for every consecutive pair before a frame is taken,
both captures of a pair carry the same strobe error by the rule above, and
an error of two samples changes only 2 of their 240 terms. Later strobes do
not move the frame counter, and the rotation index and the timing field use
the frame numbers of the captures. The FFT buffer is left holding the frame
F transform of start +2, the last one run, and the window then overwrites
words 0 to 239. When every strobe of a search lies at position 0 and start 0
is chosen for every taken frame, every value equals that of the sequence
without refinement, so the record is the same.

The ten transforms take 10 x 5,647 = 56,470 cycles in place of 5,647. The
decision of a taken frame starts when its capture ends, 243 samples after
the strobe sample, and the sample 958 after the strobe waits for it
(section 5.1). At 240 ksps these 715 sample periods last 223,437 cycles, of
which the products (about 1,350), the ten transforms and the combination
(about 620) take about 58,400, or 26%. At one sample per cycle the stream
waits about 50,800 cycles more at the held sample in each taken frame. A
pass reads only the NSSS store and the energy banks, so the pass time of
section 12.7 does not change. The capture uses 244 of the 256 words of a
history bank, so no memory is added.

The refinement follows design-review finding RV-4 and its change review
(CR-2 to CR-9), and is a change to the search sequence made after RTL
freeze. The RTL of the freeze places the windows from the frame counter
and decides on one NPSS start. The testbench runs in the table below
compare the record with the model's, and every run except
``strobe_early3``, whose strobe lies outside the range, also requires the
true cell. On the RTL of the freeze only ``strobe_exact`` and
``strobe_single_early`` pass, because their taken frames have the strobe at
position 0. The other runs stay listed misses until the RTL follows this
section.

=======================  ======================================================
Run                      Strobe against the first sample of the NPSS subframe
=======================  ======================================================
``strobe_exact``         every strobe exact
``strobe_early1``        every strobe one sample early
``strobe_early2``        every strobe two samples early
``strobe_late1``         every strobe one sample late
``strobe_late2``         every strobe two samples late
``strobe_early3``        every strobe three samples early, outside the range
``strobe_step_late``     first strobe exact, every later one one sample late
``strobe_step_early``    first strobe one sample late, every later one exact,
                         so the later strobes lie at position 2399
``strobe_single_early``  every strobe exact except that of frame 2, which is
                         one sample early
=======================  ======================================================

8 APB registers
===============

The APB slave answers every access with one wait state: ``apb_pready`` is
set at the first rising edge of pclk that finds ``apb_psel`` and
``apb_penable`` high with ``apb_pready`` low, and the transfer completes at
the next edge. Read data is captured and a write takes effect at the first
of these edges. An access that starts while the slave is in reset waits
until the slave leaves reset, which is two rising edges of pclk after
``presetn`` rises (at once in test mode). An access whose setup phase starts
at the release of ``presetn`` therefore gets ``apb_pready`` one edge later
than an access to a slave out of reset. ``apb_pslverr`` is set with
``apb_pready`` for an unmapped address or a write to a read-only register.
Addresses are byte addresses, and bits 1:0 are ignored.

=======  ===========  ====  =========================================================
Address  Name         Type  Fields
=======  ===========  ====  =========================================================
0x000    ID           RO    31:16 0x4353, 15:8 version 0x01, 7:0 LANES
0x004    CTRL         WO    0 START, 1 STOP (write 1; read as 0)
0x008    CONFIG       RW    3:0 REPS - 1, 4 PARITY, 9:5 SCALE, 23:16 TIMEOUT (frames)
0x00C    CELL_RANGE   RW    8:0 FIRST, 24:16 LAST
0x010    STATUS       RO    0 BUSY, 2:1 END_CODE, 3 CORE_RESET, 8:4 PASSES
0x014    IRQ_STATUS   W1C   0 DONE
0x018    IRQ_ENABLE   RW    0 DONE
0x01C    PASS_CYCLES  RO    31:0 cycles of the last pass of the last search
=======  ===========  ====  =========================================================

Reset values: CONFIG 0x00400000 (REPS 1, PARITY 0, SCALE 0, TIMEOUT 64),
CELL_RANGE 0x01F70000 (0 to 503), IRQ_ENABLE 0, IRQ_STATUS 0, STATUS 0,
PASS_CYCLES 0. ``irq`` = IRQ_STATUS.DONE and IRQ_ENABLE.DONE, from a
register. A CELL_RANGE with FIRST > LAST or LAST > 503 is clamped at the
start of the search to FIRST..min(LAST, 503), and FIRST > LAST gives an empty
pass. An empty pass updates no sum. It gives PASS_CYCLES 0 and a record with
cell, timing, metric and tie 0 and the freq and rate of the pass.

``STATUS.BUSY`` is 1 from a write of START until the end of the search.
STATUS.END_CODE, PASSES and PASS_CYCLES are updated at each end. A write of
1 to IRQ_STATUS.DONE clears it; if an end arrives at the same edge, DONE
stays 1.

9 Throughput and size
=====================

A pass over the full range takes ceil(504 / L) x 4 x 132 cycles plus the
pipeline, 266,112 lane-cycles for every L that divides 504 (1.183 ms at 75 MHz for
L = 3). The 256-point
transform takes 1,024 butterflies, each of which needs two reads and two
writes on the single port of ``u_fft_ram0``, so at least 4,096 port cycles
plus the pipeline.

9.1 Size
--------

Size is counted in standard cells without fill, decap and tap cells, and the
eight SRAM macros are counted apart. The first estimate was 38,000 cells with
four lanes, about 36,700 cells of logic and the buffers and clock tree
around it. The closing runs R43 and R44 placed 64,901 cells with ``LANES`` =
3, the lowest value, and the final database of R44 holds 68,699. The
figures below come from run R44 through ``make size-report``.

The synthesized cells of each unit are compared with the first estimate,
taken for three lanes, in the table below. They come from a synthesis that
keeps the hierarchy and gives 63,812 standard cells, where the flat netlist
that the flow places has 57,777, because flat synthesis optimizes across
unit boundaries. Each lane instance holds 9,142 cells.

==================================================  =========  ======  ==============
Unit                                                Instances  Cells   First estimate
==================================================  =========  ======  ==============
``nsss_lane``                                       3          27,426  12,000
``fft_engine``                                      1          10,786  5,500
``rate_estimator``                                  1          9,326   5,000
``dechirp_nco``                                     1          7,697   3,500
``energy_store``                                    1          1,186   1,500
``search_control``                                  1          1,656   1,200
``lane_scheduler``                                  1          1,028   500
``sample_in``                                       1          668     600
``npss_history``                                    1          884     400
``apb_regs``                                        1          603     1,500
``peak_picker``                                     1          436     700
``cdc_handshake``, ``sync_2ff``, ``reset_sync``     9          847     300
``sram_256x32`` wrappers, without the macros        8          1,232   --
``clock_gate`` and top-level glue                   5          37      --
total                                                          63,812  32,700
==================================================  =========  ======  ==============

The final database of run R44 holds the kinds of cell listed below.

==================================================  ======  =============
Kind                                                Cells   Area (mm^2)
==================================================  ======  =============
logic from synthesis                                51,396  0.2640
scan flip-flops (every flip-flop)                   4,262   0.1168
clock gates                                         4       0.0001
tie cells                                           93      0.0003
clock-tree buffers, inverters and dummy loads       823     0.0159
port buffers                                        180     0.0016
SRAM pin buffers                                    592     0.0036
buffers of timing-driven global placement           8,016   0.0449
buffers for wire length, slew and capacitance       1,867   0.0213
setup repair buffers                                0       0.0000
hold buffers                                        379     0.0038
ECO drive buffers and NOR split inverters           33      0.0005
antenna diodes                                      1,054   0.0026
standard cells                                      68,699  0.4755
tap cells, not counted                              12,303  0.0154
==================================================  ======  =============

The corrected planned size is about 65,000 cells at placement and 68,700
standard cells in the final database, with about 12,300 tap cells beyond
them, in place of the first estimate of 38,000 cells.

Most of the difference is the mapping. With the area-oriented mapping the
three-lane design synthesized to 36,763 cells (run R2), near the first
estimate, and with the delay-oriented mapping to 55,925 (run R3) and
56,014 with the refined RTL of section 7.9 (run R13), eight of them the
macros. The area-oriented mapping missed setup by 6.27 ns at placement with
four lanes (run R2), so the delay-oriented mapping is kept. The lanes, the
FFT engine, the rate estimator and the NCO map to 1.9 to 2.3 times their
first estimates. No mapping between the two has been tried, so the setup
slack at placement (+2.28 ns in run R13) has not been traded for area.

The rest comes from the back end. Timing-driven global placement inserts
8,016 buffers while it repairs slew and capacitance, and with the port
buffers 64,901 cells are placed. The clock tree, the SRAM pin buffers, the
repair at global routing and in the ECO rounds, the hold buffers and the
antenna diodes add 3,798 cells after placement. Scan replacement changes no count, but every scan
flip-flop is larger than the flip-flop that it replaces.

The cell area is close to the first estimate although the count is not.
The estimate was 456,000 um^2 (38,000 cells at 12 um^2), and run R44 holds
475,464 um^2 of standard cells and 15,394 um^2 of taps, about 490,900 um^2
in all, because the delay-oriented mapping uses small cells (6.9 um^2 on
average). The outline of section 11.1 is derived from the placed area of
run R3, so the corrected count changes no floorplan figure.

10 Clock gating and scan
========================

The lanes, the FFT engine, the rate estimator and the NCO each run on a
clock gated by a ``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp``,
whose test enable is ``scan_en``. Each enable is 1 in every cycle in which a
register of that unit can change. Every flip-flop is replaced by a scan
flip-flop after synthesis and stitched into eight chains, by clock domain
and location.

11 Floorplan
============

11.1 Outline
------------

The die is a wide 3:2 rectangle, D by 2D/3, and the core lies inside it
with a margin of 10 um on every side, so that the core is W = D - 20 by H =
2D/3 - 20. The size follows from a utilization of 46% of the area that the
macros, their 15 um halos and the keep-out leave free::

   A_free = W H - (W/5)^2 - 8 x (479.78 + 30) x (397.5 + 30)  =  A_cells / 0.46

The first estimate of the cell area was 456,000 um^2 (38,000 cells at 12
um^2), which gave the planning outline of 2,090 x 1,393 um. At RTL freeze
the three-lane design placed 62,708 cells in 428,890 um^2 of standard-cell
area (logic, repair buffers and taps, no fill, run R3). With A_cells =
428,890 um^2 the equation gives D = 2,091.7 um, so the die is 2,091.7 x
1,394.5 um, or 2,916,876 um^2.

The rows snap the core to 2,071.38 x 1,373.60 um at (10.12, 10.88) um. The
formula counts every halo whole and the keep-out as a square of W/5, so it
slightly understates the free area that the floorplan check measures. The
outline is part of the frozen design, and a change to it needs a reason
from a report or a review finding. The die was first made 2,087.0 x 1,400.0
um around a 3:2 core; review finding RV-5 made the die itself 3:2, with
equal margins, because the die is the outline that integration receives.

11.2 Keep-out
-------------

A square of D/5 on a side at the northeast corner of the die is kept free
for the RF synthesizer PLL beyond it. Rounded up to 10 nm it is 418.34 um
on a side, from x = 1,673.36 um and y = 976.16 um to the die corner, in die
coordinates. It takes no cells, no macros and no signal wires. The
obstruction on met1 to met4 covers the whole square, the die margin
included, and only met5 power straps cross it. Its lower edge lies at
2D/3 - D/5 = 7D/15 of the die, which is 965.28 um in core coordinates.

11.3 Macros
-----------

The eight macros stand in a south row and a north row with a logic street
between them, and one more macro east of the street. Every position is
derived from W and H by the formulas below, in which w = 479.78 um and h =
397.5 um are the macro's width and height, s is the south strip and c the
east channel::

   g        = (W - 20 - 4 w) / 3          south row gap
   x(i)     = 10 + i (w + g)              slot i = 0 to 3, from the west
   y_south  = s                           s = 50 um
   y_north  = H - 10 - h
   y_east   = s + h + c                   c = 100 um

The macro's port-0 pins (``din0``, ``dout0``, ``addr0[0]``, ``wmask0``,
``clk0``) lie on its south face in R0, and the rest of ``addr0`` with
``csb0`` and ``web0`` on its west face near the south corner. Every macro is
turned so that its port-0 face opens into the street or the channel. The
table below gives the placement and the positions of the lower-left corners
in core coordinates (the core starts at x = 10.12, y = 10.88 um in the die),
as the floorplan placed them in the closing run R44, with each port-0 edge on
the tile grid of section 11.4.

============  ======  ======  ========  ========  ==================================
Instance      Row     Orient  x (um)    y (um)    Port-0 face
============  ======  ======  ========  ========  ==================================
u_hist_ram0   south   MX      10.15     54.55     north, into the street
u_fft_ram0    south   MX      534.55    54.55     north, into the street
u_eng_ram0    south   MX      1058.03   54.55     north, into the street
u_eng_ram1    south   MX      1582.43   54.55     north, into the channel
u_hist_ram1   north   R0      10.15     960.99    south, into the street
u_fft_ram1    north   R0      534.55    960.99    south, into the street
u_eng_ram2    north   R0      1058.03   960.99    south, into the street
u_eng_ram3    east    R0      1582.43   554.35    south, across the channel
============  ======  ======  ========  ========  ==================================

The south-row gaps are 44.62, 43.70 and 44.62 um after snapping, and the
north row ends at x = 1,537.8 um, 125 um west of the keep-out. The east
stack (the south strip, u_eng_ram1, the channel of 102.3 um and
u_eng_ram3) stands in slot 3 below the keep-out and ends at y = 951.9 um,
13.4 um under it.

The arrangement holds while the gaps are at least one halo wide and the
stack ends below the keep-out::

   g >= 15 um                  gives  W >= 20 + 4 w + 45 = 1,984 um
   s + 2 h + c <= 7D/15 - 10   gives  D >= 15 (s + 2 h + c + 10) / 7

With s = 50 um and c = 100 um the stack needs D >= 2,046 um. Each of s, c
and the north margin then grows by less than one routing tile (6.9 um) to
put the port-0 edges on the tile grid (section 11.4), which the 2,091.7 um
die leaves room for. The channel was 80 um until run R10, whose global
routing overflowed at the channel's west mouth, through which every net
between the energy store and the port-0 pins of u_eng_ram1 and u_eng_ram3
runs. A smaller outline needs a new arrangement of the macros.
The floorplan script checks both conditions and stops when either fails.

11.4 Halos and channels
-----------------------

Every macro has a halo of 15 um in which no cell is placed, and the rows are
cut around it. A channel of at most 110 um between two neighbouring macros
gets a soft placement blockage, so that the placer keeps logic out and
leaves the channel to buffers and wires. That covers the south-row gaps and
the east channel. The macros block met1 to met4, so
every signal between the street and the south strip passes through the
south-row gaps. Between the halos each gap keeps a column of rows about 14
um wide, in which repair buffers are placed as repeaters, and a met4 supply
pair feeds those rows (section 11.8). The 100 um channel between u_eng_ram1
and u_eng_ram3 joins the street at x = 1,582 um. Its only horizontal layers
are met1 and met3, and every net between the energy store and the port-0
pins of the two macros runs along it. While it was open to cells the placer
put 2,396 cells of the lanes and the energy store there, and the full
global route after repair overflowed in it by 47 tracks (run R12), so it
now carries only buffers and wires.

The pocket north of u_eng_ram3, between the east end of the north row and
the keep-out (125.4 um wide, from the top of u_eng_ram3 to the top of the
core), is wider than a channel but reaches the street only through the gap
between u_eng_ram2 and u_eng_ram3. While it was open to cells the placer
put about 4,200 cells there, lane 1's among them while its registers lay
in the street, and lane 1's path from s2_d_minus_c to s3_k2 then ran
through two chains of long-wire buffers and missed setup (run R40). It
gets a soft placement blockage too, so that it carries only buffers and
wires, and the placement density rises from 0.55 to 0.58, the lowest
that the remaining free area allows being 0.576.

Global routing cuts the die into tiles of 6.9 um (15 met2 tracks) from its
origin. The edge of each macro that carries its port-0 pins (the top of the
south row, the bottom of the north row and of u_eng_ram3) stands 0.8 um
into the tile beyond it, so that the macro covers little of the tiles that
hold its pins; the floorplan places each macro again until its cover lies
within 0.34 um (half of place_macro's 0.68 um step) of that. With the south
row's top edge 3.45 um into its tile, the macro took half the tracks of the
tiles that hold its pins, and the reroute after repair overflowed along
u_eng_ram1 (run R9). The strip, the channel and the north margin grow by
less than a tile for this.

11.5 Street and units
---------------------

Data flows from west to east along the street, which lies between y = s + h
and y = H - 10 - h (448.0 um to 966.4 um in core coordinates). The units are
placed along it as listed in the table below.

==============================  ============================================
Units                           Place
==============================  ============================================
sample_in, dechirp_nco,         west end of the street, between u_hist_ram0
npss_history, rate_estimator    and u_hist_ram1, next to the west pins
fft_engine                      between u_fft_ram0 and u_fft_ram1
lane_scheduler, nsss_lane       middle of the street, east of the FFT engine
energy_store, peak_picker       east part of the street and the mouth of the
                                channel, within about 780 um (Manhattan) of
                                every port-0 pin of the four energy banks and
                                680 um of their data pins
apb_regs, pclk side of the      street end of the west gap, above the APB
crossings, search_control       pins
result output registers         street end of the middle gap, above the
                                result pins
==============================  ============================================

No register stands in the south strip. A soft placement blockage covers
the whole strip, so that port buffers and repeaters are placed there, and
the tie cells of the port-1 pins that face the strip (``clk1``, ``csb1``
and ``addr1[0]`` of each south-row macro) stand locked under their pins in
the strip's top row. The placer may still put a few gates of the port logic
beside the pins, which carry no clock. The port budgets of section 12.5
leave room for a wire of about 450 um with one repeater between a pin and
its register, so every port net runs straight up its gap to a register at
the street end, and no clock net crosses a gap. With logic in the strip,
the placer drew street logic along it, and the nets at the mouths of the
west and middle gaps overflowed global routing (run R7). With windows of
20 um either side of the tie pins, 64 port registers stood in the windows,
and the clock net that fed them went round the die's west margin, which cost
2.3 ns of clock skew and hold misses at the result registers (run R8).

The read data register of each ``sram_256x32`` wrapper stands at its macro's
``dout0`` pins (section 12.3). The units not listed are placed by the
timing-driven placer.

11.6 Port-1 ties
----------------

Each of the ten port-1 inputs of a macro (``clk1``, ``csb1`` and
``addr1[7:0]``) is tied from a tie cell in the nearest gap, strip or street;
in the strip, the tie cell stands locked under its pin (section 11.5).
Synthesis gives every constant pin a separate tie cell, so that each cell
can stand beside its load, and most port-1 pins lie on the street side of
their macro. Ties from a distant strip would send constant nets through the
south-row gaps that the signals need.

11.7 Pins
---------

Signals use met1 to met4. The west pins are on met3 at a pitch of 6.8 um,
centred on the middle of the street. The south pins are on met2 at a pitch
of 0.92 um, in three groups, each centred on the mouth of a south-row gap.
The groups are listed in the table below.

===========  ============================================  =================
Gap          Pins                                          Serves
===========  ============================================  =================
west (1)     ``pclk``, ``presetn``, ``apb_*``, ``irq``     APB slave
middle (2)   ``res_*``                                     result register
east (3)     ``scan_en``, ``test_mode``, ``scan_in[*]``,   scan chains
             ``scan_out[*]``
===========  ============================================  =================

The results leave through the middle gap, which is the nearest to the lanes
and the energy store. The APB group stands at the west gap, next to
``search_control``. Spread evenly along the whole south edge, as first
planned, the pins drew the port registers along the strip, and their nets
wandered between gaps with detours of up to seven times their span (review
finding RV-1). No pin is placed on the north or east edge. The order of the pins is
given in the Cell searcher integration notes, section 3.

11.8 Power grid
---------------

The grid is on met4 and met5. Vertical met4 straps, 1.6 um wide, stand in
``VDD`` and ``VSS`` pairs 4.4 um apart, one pair every 27.6 um, and feed the
met1 rails of the standard cells. They stop at the macro halos and at the
keep-out. The pitch is the macro slot (w + g = 524.4 um) divided by 19, so
that one pair stands in the middle of every south-row gap and feeds the rows
there. Horizontal met5
straps, 1.6 um wide with one ``VDD`` and one ``VSS`` strap every 27.2 um, run
across the whole die, the keep-out included. Each macro's ``vccd1`` and
``vssd1`` ring on met4 is joined to the met5 straps that cross it. The block
is fed at both ends of every met5 strap, on the west and east edges (section
13.3).

11.9 Repeater spacing
---------------------

Repair buffers drive no more than 400 um of estimated wire. A buf_4 at ss
(1.60 V, 100 C) drives 600 um of met2 or met3 (0.175 fF/um, 105 fF with the
load) with an output slew of 0.47 ns, under the limit of 0.5 ns. The routed
length of a net runs up to about 1.5 times the placement estimate where it
passes a gap, so the estimate is held to 600 / 1.5 = 400 um. Every long net
then gets a repeater at least every 400 um, in the street, in the gap rows
or in the strip.

11.10 Routing reserve in the gaps
---------------------------------

Every net of a south pin group crosses one south-row gap on the vertical
layers, met2 and met4: 84 nets cross the west gap, 66 the middle one and 18
the east one. A 44.6 um gap holds 97 met2 tracks and 48 met4 tracks, less
the supply pair. Global routing keeps a reserve of 0.6 on met1, 0.2 on met2,
0.15 on met3 and 0.1 on met4. With 0.35 on met2, the west gap took 71 nets
and 7 went round the die's west margin; with 0.2 it took 80 and none went
round (run R8's tree database).

12 Timing budgets
=================

12.1 Clock distribution
-----------------------

``clk`` enters at the north end of the west pins and is distributed over
the whole core. Its sinks are the flip-flops, the ``clk0`` pins of the eight
macros and the four clock gates of the lanes, the FFT engine, the rate
estimator and the NCO (section 10). ``pclk`` enters on the south edge and
serves the APB slave, the interrupt and the ``pclk`` side of the crossings,
which all stand at the street end of the west gap. Only the ``pclk`` port
buffer stands in the south strip, beside its pin. Clock wires use met3 and
met4.

12.2 Register to register
-------------------------

The budget of one ``clk`` stage at the slow corner is derived in the table
below. Cell and net delays carry a late derate of 5%.

===========================================  =========
Item                                         ns
===========================================  =========
period                                       13.333
setup uncertainty                            -0.4
after the 5% late derate, 12.933 / 1.05      12.32
setup of the capture flip-flop, about        -0.1
nominal path budget                          12.2
scan flip-flop input mux, about              -0.2
placement target per stage                   11.0
===========================================  =========

The target of 11 ns at placement leaves about 1 ns for the delay that
routing adds and for clock skew. A ``pclk`` stage has 40 - 1.2 = 38.8 ns and
sets no bound on the logic.

12.3 SRAM read path
-------------------

The macro gives its read data only after the falling edge of ``clk``. With
its typical model derated by 10% (the only view it has), ``dout0`` is valid
about 7.2 ns after the rising edge at which the address was sampled. The
read data register of the wrapper captures it at the next rising edge, which
leaves 13.333 - 0.4 - 7.2 = 5.7 ns, and about 5.6 ns after the register's
setup, for the wire and any buffer from the pin to the register. No logic
fits in this path. A ``dout0`` pin drives at most 27.6 fF, so the register or
its first buffer stands beside the macro. These figures rest on the
typical-only model and are estimates. Every pin, the macro inputs included,
is held to a transition of 0.5 ns.

12.4 Energy-store update
------------------------

An update goes from the hypothesis index to the write-back in four cycles,
one stage each (section 7.6), and no more are allowed. EU2 takes the read
data from the registers at the four banks' pins, and its wires, the bank and
forwarding muxes, the 16-bit saturating add and the word merge share one
stage. The energy-store pipeline therefore stands within about 780 um
(Manhattan) of every port-0 pin of the four energy banks and 680 um of their
data pins (section 11.5). EU3 drives ``din0``, ``addr0``, ``web0`` and
``csb0`` of the four banks from its registers across the same distance.

12.5 Ports
----------

Each port has the period less its external delay and the setup uncertainty
inside the block. The budgets, in ns, are given in the table below. They
count from the mean clock arrival at the port registers. Every input is
driven by a ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.

==============================  =======  ======  ============================
Ports                           Outside  Inside  Path inside
==============================  =======  ======  ============================
``smp_valid``, ``smp_strobe``,  6.0      6.9     pin to register,
``smp_i``, ``smp_q``                             west edge
``smp_ready``                   6.0      6.9     register to pin, west edge
``res_ready``                   6.0      6.9     pin to register, middle gap
``res_valid``, ``res_data``     5.3      7.6     register to pin, middle gap
APB inputs                      20.0     18.8    pin to APB slave
APB outputs, ``irq``            20.0     18.8    register to pin
scan ports, chains 0 to 6       6.0      6.9     functional mode
scan ports, chain 7             20.0     18.8    functional mode
every port on ``clk``           20.0     29.6    shift mode
every port on ``pclk``          20.0     28.8    shift mode
==============================  =======  ======  ============================

The inside budget is 13.333 - 6.0 - 0.4 = 6.9 ns for the sample port,
13.333 - 5.3 - 0.4 = 7.6 ns for the record and 40 - 20 - 1.2 = 18.8 ns for
APB. In the functional mode the scan ports keep the budget of the other
ports of their clock (6.0 ns on ``clk``, 20 ns on ``pclk``), as the mode
SDC and the sign-off configuration set them; an earlier issue of this table
gave chains 0 to 6 half a period (6.67 ns) outside, which no constraint
used. In the shift mode every port gets 20 ns, which leaves 50 - 20 - 0.4 = 29.6 ns on
``clk``. Every port has a minimum delay of 0.

12.6 Crossings and reset ports
------------------------------

The paths between the two clocks and from the reset ports are bounded as
listed in the table below, without clock latency and without a hold check.
Each bound is one period of the destination clock, because a two-flop stage
on that clock takes the request or the reset while the data is held in a
source register.

===============================================  =========  =====
Paths                                            func       shift
===============================================  =========  =====
``clk`` to ``pclk``                              40 ns      50 ns
``pclk`` to ``clk``                              13.333 ns  50 ns
``rst_n`` and ``presetn`` to ``clk`` registers   13.333 ns  50 ns
``rst_n`` and ``presetn`` to ``pclk`` registers  40 ns      50 ns
===============================================  =========  =====

12.7 Pass time
--------------

A pass must end within 2 ms, which is 150,000 cycles at 75 MHz. It takes
ceil(504 / L) x 4 x 132 cycles plus the pipeline (section 9). The table below
gives the figures for the accepted lane counts.

=====  ======  ===========  ===========  ==============  =================
L      Groups  Cycles       Lane-cycles  Time at 75 MHz  Pipeline allowed
=====  ======  ===========  ===========  ==============  =================
3      168     88,704       266,112      1.183 ms        629 cycles
4      126     66,528       266,112      0.887 ms        472 cycles
5      101     53,328       266,640      0.711 ms        272 cycles
6      84      44,352       266,112      0.591 ms        314 cycles
=====  ======  ===========  ===========  ==============  =================

The last column is the fill, drain and idle time that keeps the pass within
268,000 lane-cycles. Every lane count meets the 2 ms bound.

13 Power and IR drop
====================

13.1 Current
------------

The current of the block is estimated in the table below at 1.8 V. The SRAM
figure is the one the IR limit is taken with, and the logic figure is a first
estimate that the power of the testbench workload replaces once a run gives
it.

======================  =========  =========
Consumer                Power      Current
======================  =========  =========
8 SRAMs at 5 mW, all    40 mW      22 mA
active
logic                   25 mW      14 mA
total                   65 mW      36 mA
======================  =========  =========

13.2 IR budget
--------------

The static drop is limited to 3% on each rail, which is 54 mV on ``VDD`` and
54 mV on ``VSS`` at 1.8 V, with every SRAM at 5 mW. The limit is the block's
own share of the chip's budget. It is measured from the feed points to every
cell and macro supply pin, with all feed points of a net held at one
potential. The drop of the chip's grid up to the feed points and the spread
between them add to it and belong to the chip's share.

The slow corner at 1.60 V lies 200 mV below the nominal 1.80 V. The block
takes up to 2 x 54 = 108 mV of this, which leaves 92 mV for the supply
tolerance and the chip's grid together.

13.3 Feed points
----------------

The block is fed at both ends of every met5 strap, on the west and east die
edges. With straps every 27.2 um over the frozen outline there are 50 on
VDD and 51 on VSS, and so 100 and 102 feed points. At 36 mA each carries
0.36 mA on average.
The east feed points of the straps that cross the keep-out lie at the east
edge beside it. A net fed from one edge only sees its whole current through
half the feed points and its drop from the far end, so every feed point is
connected.

14 Known limitations
====================

14.1 Strobe accuracy
--------------------

The strobe must mark the first sample of the NPSS subframe to within two
samples (8.3 us) either way. The strobe refinement (section 7.9) finds the
whole-sample part of such an error, and the fraction of a sample by which
each symbol window starts late (d_l, section 4.3) is removed as before. A
timing error of a fraction of a sample in the received signal is not
removed, and half a sample costs about 2 dB of correlation. An error of more
than two samples is not corrected, and the cell is then lost.

A start one sample off costs more than the turn of the resource elements.
The NPSS repeats one Zadoff-Chu sequence on every symbol, so a shift in time
looks much like a shift in frequency, and the replica product of a start
one sample off has its largest peak about 28 kHz from the true offset. The
NCO then removes the wrong frequency and the NSSS is lost at any SNR. With
the right frequency, a window one sample off still turns resource element k
by 22.5 degrees x (k - 6), and the sum over the 12 subcarriers of a symbol
falls to sin(135 deg) / (12 sin(11.25 deg)) = 0.30 of its value, which is
about 10.4 dB.

The strobe may differ from one frame to the next. Each move of the strobe
position breaks the capture chain (section 7.9), so the three captures
behind a taken frame share one error, and each move skips at most one NSSS
of the selected parity. A strobe that comes before position 0 of the frame
counter, for example when the first strobe after ``rst_n`` was one sample
late and the later ones are exact, lies at position 2399 and belongs to the
frame that begins one sample later, so the frame parity is kept (testbench
run ``strobe_step_early``). A single strobe one sample off is two moves and
skips two NSSS (``strobe_single_early``).

The refinement decides on the two NPSS subframes of a capture pair, and
without noise the peaks of the four wrong starts lie only about 3 to 5 dB
below that of the true one. The reference model's sweep
(``model/cell_searcher_model.py --strobe-sweep 500``, offsets of -40 to +40
kHz, rates of 0 and +-500 Hz/s, starts of -2 to +2 samples, 100 capture
pairs each) gives the figures in the table below, with the SNR in the 240
kHz sample band. A frequency counts as lost when the coarse estimate is more
than 1 kHz off.

======  ============  ================  =================  =================
SNR     Wrong start   Frequency lost,   The same with      Frequency lost,
        (of 500)      exact strobe      start 0 alone      strobe 1 or 2 off
                      (of 100)          (of 100)           (of 400)
======  ============  ================  =================  =================
3 dB    0             0                 0                  0
0 dB    0             0                 0                  0
-3 dB   0             0                 0                  0
-6 dB   0             0                 0                  0
-9 dB   0             0                 0                  0
-12 dB  56            26                16                 87
======  ============  ================  =================  =================

Below about -9 dB in one capture pair the refinement therefore loses some
frames that an exact strobe would have kept.

14.2 Frame counter drift
------------------------

The frame counter is aligned once, by the first strobe after ``rst_n``, and
counts accepted samples from then on (section 4.1). The NSSS windows are
placed from the strobe of each capture (section 7.9), so a drift of d ppm
between the sample clock and the received frame timing does not move them
as long as the strobe follows the received timing. The strobe position then
steps by one sample every 10^6 / d samples, at 20 ppm (a Doppler shift of 40
kHz on a 2 GHz carrier) once in 0.21 s, and each step skips at most one
NSSS of the selected parity (section 14.1). The frame number of a capture
follows the nearest position 0 of the counter, so the frame parity holds
until the strobe has drifted by half a frame, which takes 250 s at 20 ppm.
A reset of the core alone realigns the counter at the next strobe. It also
empties the result register, so a record must be taken first.

14.3 Rate and frequency at low SNR
----------------------------------

The rate of each pass comes from a single second product Q, which is noisy
at low SNR. The frequency can pick the wrong 100 Hz alias at low SNR, which
costs little correlation (100 Hz turns the phase by 36 degrees over the 1 ms
window) but puts a 100 Hz error into the record. The reference model's
accuracy sweep (``model/check_accuracy.py``, seed 11, rates of 0 and +-500
Hz/s, offsets of -40 to +40 kHz) gives the figures in the table below, with
the SNR in the 240 kHz sample band.

======  ============  ======  ======================  =====================
SNR     Offset step   Points  Worst rate error        100 Hz alias missed
======  ============  ======  ======================  =====================
30 dB   293 Hz        828     19.9 Hz/s               0
3 dB    2,000 Hz      126     412 Hz/s                13
0 dB    2,000 Hz      126     650 Hz/s                37
======  ============  ======  ======================  =====================

14.4 Lag of the frequency estimate
----------------------------------

F40 estimates the frequency at the middle of the 10 ms interval between the
two NPSS captures, at the centre of the replica's weight (146 samples after
the NPSS start). The NSSS window starts 960 - (146 - 1200) = 2,014 samples,
or 8.39 ms, later, whichever start the strobe refinement chooses. The NCO starts the window at F40 and adds the rate only from
there, so the frequency at the window start is off by the rate times about
8.4 ms, which is 4.2 Hz at 500 Hz/s. This lag is the worst error of 4.3 Hz
quoted in section 7.4. The freq field of the record carries the same lag,
and the carrier at the window start is freq + rate x 8.39 ms.
