Carina-LRT specification
========================

Carina-LRT is the lattice registration and drift tracker of a neutral-atom camera front end. It tags every pixel of the camera stream with the trap site it belongs to and with a window flag, accumulates each site's photon sum and first moments over a frame, fits a new affine transform when the frame ends and applies it at the next frame start. A 32x32 tile FFT finds the lattice vectors at acquisition and flags a lattice slip. The block runs on core_clk at 120 MHz and is controlled over AHB-Lite on hclk at 50 MHz, asynchronous to core_clk. It is implemented flat on IHP SG13G2 with seven SRAM macros and about 74,000 synthesized cells.

The ports, the register map and the outcome of colliding requests are specified in the Carina-LRT interface reference. This page gives the function, the number formats, the limits that the user must keep and the physical plan.

Function
--------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - function
     - memories
   * - pixel_frontend
     - input register, frame and line tracking, coordinate generator
     -
   * - pixel_lane (x4)
     - site index, window flag and moment weights of one lane
     -
   * - tag_pipe
     - carries pixels and tags east to the output register
     -
   * - contribution_merge
     - sums each group's in-window contributions for each bank
     -
   * - site_bank (x2)
     - read-modify-write of one column-parity bank with forwarding
     - two sram_2p_512x32
   * - fit_scan (SCAN_LANES)
     - reads and clears the sites, accumulates the normal equations
     -
   * - fit_solver
     - solves the two 3x3 systems and composes the new transform
     -
   * - tile_capture
     - writes a 32x32 tile of the tagged stream into the tile buffer
     - one sram_1p_512x32
   * - tile_fft
     - radix-2 row-column FFT, 16-bit complex, in place
     - two sram_1p_512x32
   * - peak_search
     - two strongest reciprocal-lattice peaks, pairing and slip flag
     -
   * - ahb_slave, cdc_bridge
     - AHB-Lite slave on hclk and the handshake into core_clk
     -
   * - register_file
     - control, sequencer, transforms, status, interrupts, memory test access
     -

SCAN_LANES (1 or 2, set to 1) is the only parameter. It sets the number of fit_scan instances and therefore the fit time. The rules below hold for both values. Flat synthesis with the ABC area script, with ABC's buffers removed, gives these sizes:

.. list-table::
   :header-rows: 1

   * - SCAN_LANES
     - cells
     - flip-flops
     - cell area (um2)
   * - 1
     - 73,932
     - 9,952
     - 1,068,116
   * - 2
     - 91,388
     - 11,519
     - 1,267,783

The fit solver is about a quarter of the logic, each fit_scan lane about a fifth, tile_fft about 15% and contribution_merge about 10%. One lane is the smaller block and still meets the blanking limit below.

Pixel path
~~~~~~~~~~

The west input carries one group per cycle: four 16-bit pixels (lane k at ``pix_data[16k+15:16k]``, lane 0 the lowest x) with a valid and three markers. The camera cannot stall, so there is no back pressure. Group g of a line holds pixels x = 4g+k, counting from g = 0 at the line-start group. The frame-start group also starts line y = 0, and each later line-start group adds 1 to y.

The transform maps pixel (x, y) to lattice coordinates:

.. code-block:: text

   u = a*x + b*y + tu
   v = c*x + d*y + tv

The six words are signed Q12.20. The coordinate generator needs no multiplier. It keeps a line base (LU, LV) and a group base (U, V) and updates them in 32-bit two's complement without rounding:

.. list-table::
   :header-rows: 1

   * - group
     - update
   * - frame start
     - LU = U = tu, LV = V = tv
   * - line start
     - LU += b, LV += d, then U = LU, V = LV
   * - other
     - U += 4a, V += 4c
   * - lane k
     - u_k = U + k*a, v_k = V + k*c (2a and 3a precomputed)

The results equal the transform modulo 2^32, so no error builds up along a line or down a frame beyond the quantization of the words themselves.

Each lane rounds its coordinates to a site. With ``ur = u + 2^19`` (half a site), the column is ``i = ur >>> 20`` and the fraction ``fu = ur[19:0]``. The offset from the site centre in 1/256 site is ``du8 = {~fu[19], fu[18:12]}`` (signed, -128 to 127). Row j and dv8 follow from v in the same way. The site is in the grid when 0 <= i <= 31 and 0 <= j <= 31. The window flag is set when the site is in the grid and both -HALF <= du8 <= HALF and -HALF <= dv8 <= HALF, with HALF = WINDOW.HALF. The site number is ``{j[4:0], i[4:0]}``, whose low bits are kept even outside the grid. The moment weights are ``dq_u = (du8 + 8) >>> 4`` and ``dq_v = (dv8 + 8) >>> 4``, 5-bit signed values from -8 to 8 in 1/16 site.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - unit
     - content
   * - S1
     - n
     - pixel_frontend
     - input register at the west pins (valid, pixels, markers)
   * - S2
     - n+1
     - pixel_frontend
     - u and v of each lane, pixels, markers, accumulate flag
   * - S3
     - n+2
     - pixel_lane
     - site, in-grid, window, du8, dv8, dq_u, dq_v
   * - S4
     - n+3
     - tag_pipe
     - transport at mid-width, tap for tile_capture
   * - S5
     - n+4
     - tag_pipe
     - output registers at the east pins (tag ports)

A group sampled into S1 at edge n leaves on the tag ports after edge n+4 and is sampled downstream at edge n+5. The latency is five cycles and does not vary. No stage holds more than one 32-bit add and a compare.

The front end tags only frames that it is armed for. When a valid frame-start group is sampled into S1 while the register file enables the front end, and it also enabled the front end at the edge before, the front end loads the next transform (see Staging) and arms. The accumulate permission is sampled at that earlier edge too, so arming and accumulation follow one rule, and a frame start on the edge that ends a clearing pass is treated as one during the pass. That group and the rest of the frame use the new transform. Groups that arrive while the front end is not armed, or between a frame-end group and the next frame-start group, produce no tag and no accumulation. Disabling the front end disarms it at once. At the frame start the front end also latches the accumulate permission into the frame's accumulate flag.

Accumulation
~~~~~~~~~~~~

Each site holds a 64-bit record: ``[63:40]`` S, the photon sum (24-bit unsigned), ``[39:20]`` Mx and ``[19:0]`` My, the first moments (20-bit signed, ``Mx = sum p*dq_u`` in 1/16 site times counts). The low macro of a bank holds bits [31:0] and the high macro bits [63:32]. Bank b holds the columns with i[0] = b at word address ``{j[4:0], i[4:1]}``.

contribution_merge takes the lanes of S3 that have the window flag set, in frames with the accumulate flag set. In M1 (edge n+3) it forms ``p*dq_u`` and ``p*dq_v`` (21-bit signed), the bank and the word address. In M2 (edge n+4) the lowest in-window lane of each bank names that bank's site. Lanes of the bank with the same site are summed (dS up to 18 bits, dMx and dMy 23-bit signed). Lanes of the bank with another site are dropped, and each adds 1 to DROP_COUNT. The merge registers one update per bank and a frame-end pulse with the update of the frame-end group.

Saturation marks the whole site. A site with S = 0xFFFFFF is marked and no longer changes. Otherwise the new fields are ``S + dS``, ``Mx + dMx`` and ``My + dMy``. If the new S exceeds 0xFFFFFE or either moment leaves [-2^19, 2^19-1], the site is written as ``{0xFFFFFF, old Mx, old My}``. Clipping one moment alone would bias the fit towards the brightest sites, so the fit skips marked sites and counts them.

Each site_bank takes one update every cycle, back-to-back updates of one site included:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - r = n+5
     - update address on port A (read)
   * - r+1
     - read data registered beside the macro pins
   * - r+1 to r+2
     - forwarding mux (read data, previous sum, the sum before it), field adders, saturation
   * - r+2 = n+7
     - sum written on port B and into the first forwarding register

A read cannot see the write of the update one or two ahead of it, so the mux forwards the two previous sums. Its select is computed one cycle ahead from the address pipeline and registered, so the only one-cycle loop is data register, mux, adder and back. A read and a write of one address at the same edge are undefined in the macro and never happen. The update of the frame-end group is written by edge n+7.

Fit
~~~

The register file sequences the banks through four states: IDLE, CLEAR (a clearing pass), WAIT_DRAIN and SCAN. The solver is tracked apart from them.

A clearing pass is a scan with accumulation off. It runs at once when the core reset is released and again when CTRL.MEMTEST returns to 0, because the macros hold arbitrary data after power-up and after a march test. The front end is enabled only when that pass has finished and MEMTEST is 0, and a frame is accumulated only if CTRL.TRACK is 1 and the scan is idle (not CLEAR, WAIT_DRAIN or SCAN) at its frame start.

WAIT_DRAIN begins with the frame end of an accumulated frame. If its frame-end group is sampled into S1 at edge n, the sequencer enters WAIT_DRAIN at edge n+1, and a frame-start group sampled at edge n+1 or later finds the scan busy, however short the blanking. Only an accumulated frame starts a scan.

Four cycles after the merge's frame-end pulse, so from edge n+8 at the earliest, the fit scan starts. With SCAN_LANES = 2, lane L reads words 0 to 511 of bank L, one a cycle. With SCAN_LANES = 1, the single lane alternates banks: bank 0 word 0, bank 1 word 0, bank 0 word 1 and so on. Each read clears its word (zero written on port B two edges after the read). A site of bank b at word w has ``i = 2*w[3:0] + b`` and ``j = w[8:4]``, centred as ``ic = i - 16`` and ``jc = j - 16``. A marked site adds 1 to SAT_COUNT and is skipped. A site with S below OCC_THRESHOLD is skipped. Any other site adds into 48-bit signed matrix sums and 40-bit signed right-hand sides:

.. code-block:: text

   n00 += S*ic*ic   n01 += S*ic*jc   n02 += S*ic
   n11 += S*jc*jc   n12 += S*jc      n22 += S
   bx0 += Mx*ic     bx1 += Mx*jc     bx2 += Mx
   by0 += My*ic     by1 += My*jc     by2 += My

A scan starts only after the frame's last update is written, and a frame is accumulated only while the scan is idle, so updates and scan accesses never meet in a bank. Weighting by S removes any per-site division. The scan ends when the last lane has finished, and the sums of all scan lanes are added before the solver starts. If the solver is still busy when the scan ends, the sums are discarded and OVERRUN_COUNT counts it.

fit_solver solves ``N x = bx`` and ``N y = by``, which share the matrix, with one pipelined signed 32x32 multiplier and one divider that yields one quotient bit a cycle. The algorithm is exact integer arithmetic, and ``>>>`` is an arithmetic shift (floor) throughout:

1. Normalise. While any n is outside [-2^15, 2^15-1] or any b outside [-2^17, 2^17-1], shift all n and b right by one.
2. Cofactors. ``A00 = n11*n22 - n12*n12``, ``A01 = n02*n12 - n01*n22``, ``A02 = n01*n12 - n02*n11``, ``A11 = n00*n22 - n02*n02``, ``A12 = n01*n02 - n00*n12``, ``A22 = n00*n11 - n01*n01``. ``det = n00*A00 + n01*A01 + n02*A02``. A det of zero or less is rejected as singular.
3. Numerators. ``px_m = A0m*bx0 + A1m*bx1 + A2m*bx2`` for m = 0, 1, 2 with A10 = A01, A20 = A02 and A21 = A12, and ``py_m`` likewise from by.
4. Quotients, in the order px0, px1, px2, py0, py1, py2. ``q = trunc(num * 2^16 / det)``, rounded toward zero, is formed only if ``|num| < det * 2^7``. Otherwise the fit is rejected as out of range. This gives D00 = qx0, D01 = qx1, ecu = qx2, D10 = qy0, D11 = qy1 and ecv = qy2, all in Q.20.
5. Range. Each D must satisfy ``|D| < 2^17`` and both ec ``|ec| < 2^22``, or the fit is rejected as out of range.
6. Origin. ``eu = ecu - 16*(D00 + D01)``, ``ev = ecv - 16*(D10 + D11)``.
7. Gain. With g = GAIN[15:0] (unsigned Q2.14), ``Gkl = (g*Dkl) >>> 14``, ``gu = (g*eu) >>> 14`` and ``gv = (g*ev) >>> 14``.
8. Compose, with 64-bit products and sums, then ``>>> 20``, then a 32-bit wrap:

.. code-block:: text

   a'  = a  - ((G00*a  + G01*c ) >>> 20)
   b'  = b  - ((G00*b  + G01*d ) >>> 20)
   c'  = c  - ((G10*a  + G11*c ) >>> 20)
   d'  = d  - ((G10*b  + G11*d ) >>> 20)
   tu' = tu - ((G00*tu + G01*tv) >>> 20) - gu
   tv' = tv - ((G10*tu + G11*tv) >>> 20) - gv

This is ``M' = (I - G) M`` and ``t' = (I - G) t - g e``. All multiplier operands fit in 32 bits (n below 2^15, cofactors below 2^31, b below 2^17, G and the transform words 32-bit). The base transform (a to tv above) is the transform that was active during the frame whose sums are solved. The register file copies it at the end of each accumulated frame and loads it into the solver only when the solver starts. A frame that is not accumulated leaves the copy alone, and a short frame that ends while the solver runs cannot replace it. Composing a step onto any later transform would make the loop oscillate when a fit is late. The solver reports ok, singular or out of range, the result transform and the step (D00, D01, D10, D11, eu, ev).

Staging
~~~~~~~

When the solver finishes with ok and CTRL.APPLY is 1, the result is staged. The host writes a shadow transform and requests it with a COMMIT write. The shadow words refuse writes while the commit is pending, so a frame start loads only a set that the host committed whole. The front end loads, at each frame start, the shadow if a commit is pending, else the staged result if there is one, else the active transform again. The frame start consumes the commit and the staged result that it loaded from. A frame start that applies a commit also discards every solver result of an earlier frame, whether staged or still in the scan or solver. The exact rules for requests near a frame start are in the interface reference.

Tile FFT and peaks
~~~~~~~~~~~~~~~~~~

A write of 1 to CTRL.FFT_ARM arms tile_capture. The next tagged frame whose frame start arrives while armed is captured at origin (x0, y0) = (TILE.X, TILE.Y), pixels x0 to x0+31 of lines y0 to y0+31. tile_capture taps S4, so it sees tagged groups only, and keeps its own line and group counts from the markers. Word ``r*16 + w`` of the tile buffer holds pixel x0+2w of tile row r in bits [15:0] and x0+2w+1 in bits [31:16]. A group-aligned row brings 16 words in 8 cycles, and the buffer takes one word a cycle from the cycle after a word arrives, so the staging buffer peaks at 9 words and holds at least 9. A frame that ends before the tile is complete leaves the capture pending for the next frame.

When the capture completes, tile_fft loads the tile. Point (r, c) gets ``re = pixel >> 2`` (14 bits, held as 16-bit signed) and ``im = 0`` at address ``br5(r)*32 + br5(c)``, with br5 the 5-bit bit reversal. Point address a (10 bits) lies in bank ``parity(a)`` (XOR of its bits) at word ``a[9:1]``, as ``{im[15:0], re[15:0]}``. The two operands of a butterfly differ in one address bit and so lie in different banks.

Five row stages (over c within each row, address r*32 + c) are followed by five column stages (over r within each column), each of 512 radix-2 decimation-in-time butterflies. In stage s = 1 to 5, with ``half = 2^(s-1)``, for each block start g = 0, 2*half, ... and k = 0 to half-1, the butterfly combines top = g+k and bot = g+k+half with twiddle ``W[k*16/half]``:

.. code-block:: text

   W[m] = (round(16384*cos(2*pi*m/32)), -round(16384*sin(2*pi*m/32)))   (half away from zero)
   tr = (br*wr - bi*wi) >>> 14        ti = (br*wi + bi*wr) >>> 14
   top' = ((ar + tr) >>> 1, (ai + ti) >>> 1)
   bot' = ((ar - tr) >>> 1, (ai - ti) >>> 1)                            (16-bit wrap)

Bin X[kv][ku] ends at address kv*32 + ku, with ku the column frequency and kv the row frequency, and an index of 16 or more stands for index - 32. The banks are single port and a read takes about 6.4 ns at the slow corner, so a butterfly cannot write in the cycle after its read. Its read-to-write latency is five cycles (operand register, product register, partial-sum register, write-data register, write). The write data comes straight from a register because the bank's data input leaves little of the cycle for logic. The latency is odd, so each write falls between two reads and a butterfly takes two cycles. A tile takes 10 stages of 512 butterflies at 2 cycles (10,240 cycles) plus the 512-cycle load and the drains between passes, 10,797 cycles (FFT_CYCLES).

peak_search forms ``m = min(|re| + |im|, 65535)`` for each bin. The kept half plane K is kv = 1 to 15, or kv = 0 with ku = 1 to 15, less the DC neighbourhood ``|ku| <= 1 and |kv| <= 1``. When R = PEAK_RADIUS.RADIUS is not 0, K also leaves out the bins with ``ku*ku + kv*kv > R*R``. R = 1 leaves K empty and is never set, and the peak registers are undefined after a search with it. Peak 0 is the largest m in K, and peak 1 the largest m in K outside the 3x3 neighbourhoods (no wrap) of peak 0 and of its mirror (-ku0, -kv0). Ties go to the first bin in address order. For each peak the magnitudes at (ku-1, kv), (ku+1, kv), (ku, kv-1) and (ku, kv+1), indices modulo 32, are reported.

A fundamental that falls between two bins spreads over both, and the second harmonic can then be the strongest peak. A fully occupied square lattice of pitch 9 with 2x2-pixel spots has its fundamental at 3.56 bins and unscaled DFT magnitudes of 38.6 at bin 4 and 48.3 at bin 7, so a search over all of K returns (7, 0) and (0, 7), a pitch of 4.57 pixels. For pitch p the fundamental lies 32/p bins from DC and the second harmonic 64/p. The host sets R with ``32/p + 1 <= R < 64/p - 1``, which keeps the bins nearest the fundamental in K and leaves those of the second harmonic out. An integer R exists for pitches up to 12 pixels (5 or 6 at pitch 9).

A real tile has a peak and its mirror of equal height, and K can hold either. The peaks are therefore paired with the rows of M by distance up to sign. In 1/16 bin the predictions are ``Pu = (a >>> 11, b >>> 11)`` for row 0 and ``Pv = (c >>> 11, d >>> 11)`` for row 1, and peak Q is (16*ku, 16*kv). ``dist(P, Q) = min(|P - Q|_1, |P + Q|_1)``. Pairing A (peak 0 with row 0, peak 1 with row 1) is kept unless pairing B (crossed) has a smaller total distance. The slip flag is set when either paired distance exceeds SLIP_TOL. The transform used is the active transform of the captured frame, latched when the capture completes.

Control
~~~~~~~

The host reaches the register file through ahb_slave and cdc_bridge. The bridge is a four-phase request and acknowledge. The hclk half holds the write flag, word address and write data stable with the request raised. The core half synchronizes the request, makes one access to the register file (which answers in the same cycle), captures the read data and error and raises the acknowledge. The hclk half synchronizes the acknowledge, takes the response and drops the request, and the core half drops the acknowledge when it sees the request low. The hclk half starts no new request until it has seen the acknowledge low.

The interrupt output is the OR of the enabled interrupt status bits, synchronized into hclk. Memory test access reads and writes any macro word from the host while the engine is stopped. The register file sends one request at a time, and the unit that owns the macro returns registered read data two cycles after the request and holds it until the next access. For the FFT banks and the tile buffer the read data is taken from the registers at the macro pins and selected after them.

Formats and widths
------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - bits
   * - pixel p
     - unsigned counts
     - 16
   * - a, b, c, d, tu, tv, u, v
     - signed Q12.20 (site per pixel, site)
     - 32
   * - i, j
     - signed integer, grid 0 to 31
     - 12 (5 kept)
   * - du8, dv8
     - signed, 1/256 site
     - 8
   * - dq_u, dq_v
     - signed, 1/16 site, -8 to 8
     - 5
   * - WINDOW.HALF
     - unsigned, 1/256 site
     - 8
   * - S
     - unsigned counts, 0xFFFFFF marks saturation
     - 24
   * - Mx, My
     - signed, 1/16 site times counts
     - 20
   * - group update dS, dMx, dMy
     - unsigned, signed, signed
     - 18, 23, 23
   * - n00 to n22, bx0 to by2
     - signed
     - 48, 40
   * - D00 to D11, eu, ev
     - signed Q.20
     - 32
   * - GAIN
     - unsigned Q2.14 (16384 = 1.0)
     - 16
   * - FFT point
     - signed complex
     - 2 x 16
   * - peak magnitude
     - unsigned
     - 16
   * - peak ku, kv
     - signed bin index
     - 6
   * - predictions, distances, SLIP_TOL
     - 1/16 bin
     - 12 (SLIP_TOL)

Coordinate range and error
~~~~~~~~~~~~~~~~~~~~~~~~~~

Q12.20 holds values in [-2048, 2048), so ``|u|`` and ``|v|`` must stay below 2048 sites over the frame. Outside that range the coordinates wrap and the tags are wrong. Keeping the range is the user's duty.

The coordinate generator is exact, so the only error is the quantization of the six words. A word rounded to the nearest 2^-20 is within 2^-21 of its real value, so the coordinate of pixel (x, y) is within ``(x + y + 1) * 2^-21`` site of the ideal one. Along a 4,096-pixel line (x up to 4,095, y = 0) that is at most ``4,096 * 2^-21 = 2^-9``, half of the 1/256-site step of du8. Over a frame of 4,096 lines the bound is ``8,191 * 2^-21``, still below 1/256 site. A host that truncates instead of rounding doubles these figures. The solver's own results are exact transforms and add nothing.

No-saturation range
~~~~~~~~~~~~~~~~~~~

The weights satisfy ``|dq| <= 8``, so partial and final moments satisfy ``|Mx| <= 8*S`` and ``|My| <= 8*S``. The moments hold [-2^19, 2^19-1], and ``8 * 65,535 = 524,280 <= 524,287``, so no field of a site saturates while its window sum S stays at or below 65,535 counts in a frame. S itself would reach its limit only at 16,777,214.

In general, let q be the largest weight magnitude that the window admits, ``q = max |floor((d + 8)/16)|`` over the offsets d from -min(HALF, 128) to min(HALF, 127). No field saturates while ``q*S <= 2^19 - 1`` and ``S <= 2^24 - 2``. q is 8 for HALF of 120 and above and 6 at the reset value 0x60, where the limit is S <= 87,381 counts. The group update widths do not limit this, since four lanes give at most ``dS = 262,140 < 2^18`` and ``|dMx| <= 2,097,120 < 2^22``.

Rotation bound
~~~~~~~~~~~~~~

A group must touch at most two sites, horizontally adjacent and so of different column parity, because each bank takes one update a cycle. The four lanes of a group lie on one line with x = 4g to 4g+3, so from lane to lane u steps by a and v by c, and the group spans 3a in u and 3c in v.

du8 is the offset truncated to 1/256 site, so a lane is in the window of row j when ``v - j`` lies in [-HALF/256, (HALF+1)/256). The windows of rows j and j+1 are therefore separated by a gap of ``G = (255 - 2*HALF)/256`` site. Two lanes of one group can fall in windows of different rows only if their v differ by more than G, so a group stays within one row while

.. code-block:: text

   3*|c| < (255 - 2*HALF)/256

In u, the windows of columns i and i+2 are 1 + G apart, so a group reaches at most two adjacent columns while ``3*|a| < (511 - 2*HALF)/256``. Any window that obeys the rule below meets this at any pitch.

For a lattice of pitch p pixels rotated by theta, ``|c| = |sin(theta)|/p``, so the bound is

.. code-block:: text

   |sin(theta)| < p * (255 - 2*HALF) / 768

A window at most the pitch minus two pixels wide has HALF <= 128*(p - 2)/p, and at that limit the bound becomes ``|sin(theta)| < (512 - p)/768``. For pitch 8 with HALF = 0x60 (a window of 6 pixels) this is ``|sin(theta)| < 504/768 = 0.656``, so the rotation must stay within 41.0 degrees either way. A group outside the bound keeps the site of the lowest in-window lane of each bank, and DROP_COUNT counts the other lanes.

Frame limits
------------

Lines
~~~~~

A line holds at most 4,096 pixels and a frame at most 4,096 lines. Both limits follow from the 12-bit tile origin and from the error bound above.

Line-start groups must be at least 16 cycles apart, which is a 64-pixel line when pix_valid has no gaps. The limit comes from tile capture. A tile row brings 16 words, and the tile buffer takes one word a cycle, so with lines of L cycles the staging buffer grows by 16 - L words a row. At 16 cycles or more it peaks at 9 words in each row. The limit holds within a frame. A frame-start group may follow the frame-end group after any blanking.

Vertical blanking and fit time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fit time (FIT_CYCLES) is counted from the edge that samples the frame-end group into S1 (edge n) to the solver's done pulse.

.. list-table::
   :header-rows: 1

   * - step
     - SCAN_LANES = 2
     - SCAN_LANES = 1
   * - last bank write (edge n+7) and scan start (edge n+8)
     - 8
     - 8
   * - scan reads
     - 512
     - 1,024
   * - scan drain, lane sum and solver start
     - 11
     - 11
   * - solver (budget)
     - 297
     - 297
   * - fit time, at most
     - 828
     - 1,340

The solver needs at most 27 normalising shifts (no n reaches 2^42), 51 products at one a cycle, and six quotients of 24 bits at one bit a cycle (144 cycles). With set-up and drains that is about 250 cycles. With one lane, FIT_CYCLES reads 1,284 cycles on the testbench's fit_edges frame in release 1.2. Release 1.1's RTL read 1,282 there, one less than the edge that staged the result (review row V8).

The solver's done pulse is the cycle that ends at edge n + FIT_CYCLES, and the result is staged at that edge. The front end loads the next transform at the edge that samples the frame-start group, so the step applies to the very next frame when that group is sampled at edge n + FIT_CYCLES + 1 or later. Vertical blanking is counted from the edge that samples the frame-end group to the edge that samples the next frame-start group. A blanking of

* 830 cycles with SCAN_LANES = 2,
* 1,430 cycles with SCAN_LANES = 1

covers scan and solver, so that every fit applies to the next frame, as long as FIT_CYCLES does not exceed 829 and 1,429.

Blanking is not a limit on the source. Any blanking of one cycle or more is allowed, down to a frame-start group right after the frame-end group, and a shorter blanking only decides which frame takes the step. The scan ends and the solver starts at edge n + 531 with two lanes and n + 1,043 with one, where the table above adds up, and the solver takes its copy of the base transform then.

.. list-table::
   :header-rows: 1

   * - next frame-start group sampled at
     - frame
     - step of the fitted frame
   * - n + 1 to n + 531 (n + 1,043 with one lane)
     - tagged, not accumulated, counted in OVERRUN_COUNT
     - the frame after it
   * - n + 532 (n + 1,044) to n + FIT_CYCLES
     - tagged and accumulated, counted in LATE_COUNT
     - the frame after it
   * - n + FIT_CYCLES + 1 or later
     - tagged and accumulated
     - this frame

The testbench's short-blanking case with a late fit keeps at least 64 cycles from these edges. Its late frame starts 69 cycles (107 with one lane) after the solver starts, and the frame that follows it 3 cycles later, which is not accumulated, ends 209 cycles (721) before the solver of the late frame starts.

Tile origin
~~~~~~~~~~~

Any x0 and y0 can be used, at any alignment to the four-pixel group, as long as the whole tile lies inside the frame. Each line from y0 to y0+31 must hold pixel x0+31, and the frame must hold line y0+31. TILE.X and TILE.Y are 12 bits, so x0 and y0 are at most 4,064 for a 4,096-pixel frame. A tile that does not fit is not captured. The capture stays pending until a frame that holds it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - role
   * - u_bank0.u_ram_lo, u_bank0.u_ram_hi
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - bank 0 (even columns), bits [31:0] and [63:32]
   * - u_bank1.u_ram_lo, u_bank1.u_ram_hi
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - bank 1 (odd columns)
   * - u_tile.u_ram
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - tile buffer
   * - u_fft.u_bank0, u_fft.u_bank1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - FFT banks

The 2P macros are read on port A and written on port B. Each macro sits in a wrapper (sram_2p_512x32 or sram_1p_512x32) that ties A_DLY and B_DLY to 1, the BIST inputs to 0 and the bit masks to all ones, and holds all MEN inputs low while scan_en is 1. Read data leaves the wrapper unregistered, about 6.6 ns after the read edge at the slow corner, and is registered beside the pins with no logic in front.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode
     - shift mode
     - pin edge
   * - core_clk
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - west
   * - hclk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - north

The clocks are asynchronous. Either clock may run slower than its rated frequency in the table, as long as four core_clk periods are shorter than three hclk periods. Only cdc_bridge (request and acknowledge), the interrupt synchronizer and the core-ready synchronizer cross between them. The bridge's holding registers (address, write data and direction, read data and error) have no reset and are held stable under the handshake. They are constrained with a maximum delay of one core_clk period, without clock skew, instead of a false path.

Clock gates (clock_gate around sg13g2_slgcp_1, with scan_en as test enable) stop tile_fft, peak_search, each fit_scan and fit_solver when idle, and the host-written control registers of the register file between writes. A gated unit raises clock_request whenever it needs the next edge, including the edge that clears its own pulse outputs. The gate opens on start or clock_request, and for tile_fft also during memory test access. Registers that hardware updates (status, counters, interrupt status, the staged and active transforms, peak results and memory read data) are on the free clock or behind a gate that opens on every update.

Full scan has nine chains, eight on core_clk and one on hclk, balanced in length, each within one domain and none ending on the first stage of a synchronizer. In functional mode scan_en and test_mode are 0. In shift mode scan_en is 1, test_mode is 1 and the resets are inactive.

Clock slew at every clock pin, the memories' included, stays within sign-off's limit of 150 ps at the typical corner. The flow times the typical corner beside slow and fast from the clock tree on. Once the tree is built, every net with a register or clock-gate clock pin above 120 ps at typical, or more than 500 um from its driver, gets buf_8 repeaters: one beside those pins and more along the wire from the driver, at most 500 um apart. Wires are estimated there at Metal4's values, because the platform's placement estimate gives every wire about four times the resistance of the upper layers that long clock wires take. The memories and the early forward-select registers, whose taps the tree stage chooses for their lead, are left to global route. Before its timing repair, global route gives every clock pin above 120 ps on its own parasitics a row of repeaters, or one beside it for a memory or an early register, which also gets one when its tap lies more than 500 um away. It repeats this until a round adds nothing, because global-route parasitics read lower than extraction's. Distances are taken between pins, not cell origins, because a memory's clock pins lie hundreds of microns from its origin. Antenna diodes on clock nets have no clock pin and are not read. The clock-tree, global-route and final stages report the worst clock slew at typical after every repair step and stop above 150 ps; the final stage reads it on the extracted layout. In release 1.1 revision B missed the limit at seven hclk registers, 249 ps behind a leaf buffer about 800 um away, which the flow's slow and fast checks never showed.

Resets
~~~~~~

core_rst_n and hresetn are active low and asserted asynchronously. Each clears asynchronously only the flip-flops of its own domain, and the other domain sees it through a two-stage synchronizer on its own clock. AMBA requires HRESETn to be released on an HCLK edge, so the AHB slave takes hresetn directly, without a synchronizer, and accepts the first transfer after hresetn rises. The other internal resets are released through a two-stage reset_sync in their own domain. In test_mode each reset_sync and the core-ready synchronizer pass their input straight through.

.. list-table::
   :header-rows: 1

   * - internal reset
     - source
     - clears
   * - core logic
     - core_rst_n through reset_sync on core_clk
     - every core unit, including the register file
   * - AHB slave
     - hresetn, direct
     - ahb_slave, the interrupt synchronizer and the core-ready synchronizer
   * - bridge, core half
     - core_rst_n through reset_sync on core_clk
     - core_clk half of cdc_bridge
   * - bridge, hclk half
     - hresetn through reset_sync on hclk
     - hclk half of cdc_bridge

Core-ready is 1 when the bridge's hclk half is out of reset and core_rst_n, sampled by the core-ready synchronizer on hclk, is high. It changes only on hclk edges, except when hresetn is asserted. While core-ready is 0, the AHB slave answers every transfer with the two-cycle ERROR response, including a transfer already in progress, and the bridge's hclk half drops its request.

The bridge's holding registers have no reset. Each is written only while the other half does not read it, so a reset never changes a word that the other domain is sampling. After its reset the core half serves a request only once it has seen the request line low, so a request raised before the hclk half saw a core reset is never performed.

A core reset alone clears the front end, the tag pipe, the fit, the tile engine, all registers and the bridge's core half. Tags stop at once (tag_valid low) and groups on the pixel input are ignored. Core-ready falls on the second or third hclk edge after core_rst_n falls, which ends a transfer in progress with ERROR. When the reset ends, a clearing pass runs and the front end arms at the first frame start after it.

An AHB reset (hresetn) alone clears the AHB slave, the interrupt synchronizer, the core-ready synchronizer and the bridge's hclk half. The core keeps tagging, accumulating and fitting, and its registers keep their values. While hresetn is low the slave drives HREADYOUT high and OKAY and passes nothing to the core. The core half sees the request fall through its synchronizer and completes the handshake on core_clk. An access that was crossing the bridge therefore reaches the register file whole and at most once, or not at all. After hresetn rises, transfers are answered with ERROR until the bridge's hclk half leaves reset. Each input of the block is ignored while the logic behind it is in reset.

Each reset input must stay low for at least 60 ns and at least three hclk periods. Assertion is asynchronous within the reset's own domain, so every flip-flop with a reset there clears within the reset tree's delay, and the pipelines' valid bits clear with it. Pure data registers without reset are written before their valid bit is set again. A two-stage synchronizer shows a change on the second edge of its clock, or on the third if the first edge falls in the set-up window. Core-ready therefore falls within three hclk periods (60 ns at 50 MHz) of core_rst_n falling, before a reset of minimum length ends, and the hclk half drops its request one edge later, within 80 ns. The last request it can raise before that rises within 60 ns. On release the core half leaves reset on the second core_clk edge after core_rst_n rises, more than one core_clk period (8.3 ns) after the rise, because the first edge can follow the rise at once. Its first sample of the request line therefore follows the last stale request, which it refuses until it sees the line low. It sees the line low within 4 x 8.333 = 33 ns of the release, while the first new request rises on the fourth hclk edge at the earliest, more than 60 ns after the release. This order is why four core_clk periods must be shorter than three hclk periods. An hresetn of any length drops the request at once and keeps it low until core-ready is back, at least four hclk edges after hresetn rises, so the core half has finished or dropped the crossing access long before a new request.

Floorplan
---------

Utilization is the placed standard-cell area, without fill and decap, over the core area less the macro area. The outline is fixed at RTL freeze from the first full run, and the figures below come from its first placed run. That placement held 1,347,000 um2 of standard cells, including scan and placement repair, and the clock tree and later repair add about 18%.

Outline
~~~~~~~

.. code-block:: text

   2P macros   4 x 685.49 x 219.77 um   =   602,600 um2
   1P macros   3 x 416.64 x 191.34 um   =   239,160 um2
   macros                               =   841,760 um2
   cells, routed (run 8)                = 1,490,000 um2 (rounded)
   cell area   1,490,000 / 0.46         = 3,239,130 um2
   core                                 = 4,080,890 um2
   at 2:1      H = sqrt(4,080,890 / 2)  = 1,428.4 um, W = 2,856.9 um

The first placement (1,347,000 um2 with 18% added for the tree and repair) sized the first outline. The outline is now sized on the standard-cell area of the first routed layout, with tree, repair and antenna diodes in. The core is rounded to whole rows and sites, 2,857.92 x 1,428.84 um, which gives 1,490,000 / (4,083,540 - 841,760) = 46.0% utilization. The die adds about 10 um on each side, 2,878.08 x 1,451.52 um (aspect 1.98).

Revision A
~~~~~~~~~~

The signal pins of both macro types lie on the face that is south in R0. Halos are 40 um on pin faces and 10 um on the other faces. Each macro sits against the core edge, so its outer halo lies in the die margin. Positions are the lower-left corner in core coordinates.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x, y (um)
     - pins face
   * - u_bank0.u_ram_lo
     - R0
     - 525.12, 1,209.07
     - south
   * - u_bank0.u_ram_hi
     - R0
     - 1,230.72, 1,209.07
     - south
   * - u_tile.u_ram
     - R0
     - 2,441.28, 1,237.50
     - south
   * - u_bank1.u_ram_lo
     - MX
     - 525.12, 0
     - north
   * - u_bank1.u_ram_hi
     - MX
     - 1,230.72, 0
     - north
   * - u_fft.u_bank0
     - MX
     - 2,004.48, 0
     - north
   * - u_fft.u_bank1
     - MX
     - 2,441.28, 0
     - north

The 2P macros form a north row and a south row with their pins facing the band between them, the low and high word of each bank side by side. The site-bank read-modify-write logic and the scan lanes lie along each row's pin face. The west 515 um of the core holds the AHB slave and bridge in the north, the front end, lanes and merge in the band, and the scan pins' logic in the south. The tile buffer sits at the east end of the north row, and the two FFT banks sit side by side at the east end of the south row, 20 um apart, with their pins facing north. The FFT logic, the peak search, the solver and the register file lie in the band. The tag pipe crosses the band west to east, with S4 at mid-width.

The FFT banks first faced each other across an 80 um channel in the east column. Their pins could then be reached only from the west, and global routing overflowed 1,989 times over them. Side by side in the south row the same netlist routed globally without overflow.

Revision B
~~~~~~~~~~

The frame-buffer controller takes a strip along the south edge a tenth of revision A's core height, rounded to 38 rows, 143.64 um. Revision B's core is 2,857.92 x 1,285.20 um and its die 2,878.08 x 1,307.88 um. The north row and the tile buffer keep their distance from the north edge, so in core coordinates the north row sits at y = 1,065.43 um and the tile buffer at y = 1,093.86 um. The south row and the FFT banks move north with the edge and keep their core coordinates. The width stays, and the north, west and east pins keep their distance from the north corners. The south pins follow the new edge. Utilization becomes 1,490,000 / (3,673,000 - 841,760) = 52.6%, which is below 55% because the macro area does not shrink with the core. The netlist is revision A's synthesized netlist, unchanged, and its scan chains are stitched in revision A's order, so that the two netlists differ only in sizes and buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - window, both revisions
   * - north
     - hclk, hresetn, ahb_*, irq
     - 89
     - 0 to 535.20 um from the north-west corner
   * - west
     - core_clk, core_rst_n, pix_*
     - 70
     - 271 to 830 um from the north-west corner
   * - east
     - tag_*
     - 112
     - 243 to 830 um from the north-east corner
   * - south
     - scan_en, test_mode, scan_in, scan_out
     - 20
     - 0 to 535.20 um from the south-west corner

West and east pins must lie in the northern four fifths of their edges in both revisions, which is 1,191 um in revision A and 1,074 um in revision B. Both windows end 830 um below the north corners. West pins face the band between the macro rows, below the north row's pin halo, which ends 11.34 + 219.77 + 40 = 271.1 um below the north edge. East pins must pass between the tile buffer's pin halo, which ends 11.34 + 191.34 + 40 = 242.7 um below the north edge, and the north halo of FFT bank 1 in its revision B place, which lies 1,342.66 - (11.34 + 191.34 + 80 + 191.34 + 10) = 858.6 um below it. In revision A the east window runs from die y 659 to 1,247 um, so the 112 east pins get about 588 um, 5.2 um apart. The north and south pins lie west of the macro rows, which start at core x 525.12 um, 535.20 um from the west die edge. Their 10 um halos start at core x 515.12 um.

From release 1.3 the pins no longer follow placement. Revision A's pins are placed in the floorplan stage, before global placement, by name from its pin input, flow/pins/carina_lrt_pins.txt: a committed copy of the data lines of release 1.2's pin table, which make pin-input writes from that release's commit, 81b2b82. The floorplan stops if the die differs from the table's outline, if a port has no line or a line names no port. No later step places a pin. Revision B keeps its own method: its floorplan takes revision A's pins from revision A's placed database, the north, west and east pins at revision A's positions moved down with the north edge, and the south pins on its own south edge. make signoff compares the data lines of each level's built pin table with its pin input (flow/pins/carina_lrt_pins.txt and flow/pins/carina_lrt_revb_pins.txt) and fails on any difference. A pin input is never rewritten from a build: a difference is a miss, to be found at its cause.

Spare cells
~~~~~~~~~~~

Both revisions carry spare cells, so that a functional fix after tapeout changes only the metal and via layers. A late fix in this block is most likely a register field or status bit (a flop with a mux or gate in front of it), a select or enable in a sequencer, a term of a next-state function, or an output inverted or gated. Each group holds the cells for one such fix. A metal-only change can add no cell and resize none, so the groups also hold buffers of two strengths for a rerouted net and a delay cell for hold on the changed nets.

.. list-table::
   :header-rows: 1

   * - cell
     - each group
     - each control group
     - use
   * - sg13g2_sdfrbpq_1
     - 1
     - 2
     - register bit or state flop, scan flop with reset
   * - sg13g2_mux2_1
     - 1
     - 2
     - field select, load enable
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 2 each
     - enable, gating, decode
   * - sg13g2_inv_1
     - 2
     - 2
     - inverted output or condition
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 2 each
     - next-state term
   * - sg13g2_nand3_1
     - 1
     - 1
     - state or address decode
   * - sg13g2_xor2_1
     - 1
     - 1
     - polarity, compare bit
   * - sg13g2_buf_2, sg13g2_buf_8
     - 1 each
     - 1 each
     - new net across the group's reach, or a heavy load
   * - sg13g2_dlygate4sd3_1
     - 1
     - 1
     - hold repair on a changed net
   * - sg13g2_antennanp
     - 2
     - 2
     - antenna repair beside a spare input
   * - sg13g2_tielo, sg13g2_tiehi
     - 5
     - 5 or 6
     - hold the spare inputs, at most 8 pins a tie cell

Logic cells are the smallest drive, because a fix drives a few pins inside the group's reach, and a long or heavy net gets the buf_8. The delay cell adds 0.24 to 0.29 ns at the fast corner on a light load (its Liberty table at 1 to 23 fF), where hold binds.

There are 48 groups. 32 lie on an 8 x 4 grid over the core, each at the nearest free row position to its grid point. The other 16 sit over the control logic, at the flops of each unit: the AHB slave (2, clocked by hclk), the bridge (1), the register file (3), the solver (2), the fit scan (1), the FFT (2), the tag pipe (2), the peak search (1), the front end (1) and the tile capture (1). A unit's flops are split into equal parts along the longer side of their spread, and a group goes to the median flop of each part. Control groups hold a second flop, mux, a21oi and o21ai. Groups are kept out of the macro halos, the pin-face blockages and a 40 um band along the core edge, where the pins and their buffers sit. Every row point lies within 300 um of a spare of every kind. The placement step computes the group positions from each revision's own floorplan and placement, while the list of groups, cells, names and clocks is the same for both.

The 48 groups hold 784 spare logic cells, 96 diodes and 256 tie cells, 14,170 um2 in all. The logic cells are 1.1% of the 73,876 synthesized cells without ABC's buffers, which is the usual budget. The area raises utilization by about 0.4 points on revision A and 0.5 on revision B. The spares draw leakage only.

Every spare is placed on legal sites and fixed (FIRM) after global placement, before the scan chains are stitched. Gates, diodes and tie cells are dont_touch, their inputs are tied low and their outputs are left open. Repair, the clock tree, routing and the ECO therefore leave them unsized, unmoved and unbuffered. The spare flops are scan flops on the clock of the logic around them, with D tied low and RESET_B tied high. They are not dont_touch when the tree is built, because a dont_touch flop stops the tree builder, so they are clocked by the tree and stitched into the chains like every other flop. In release 1.1 a repair step at global route reset one spare flop's FIRM status on revision B (run 16). From release 1.3 the clock-tree, global-route, detailed-route and final stages mark every spare dont_touch once the tree is built and before their repair steps, check every spare's status after each step and stop on one that is not FIRM, and clear the mark before they write their database, so that a metal-only change finds the spares as placement left them. A tied D makes a flop count as a synchronizer's first stage, so spare flops that would end a chain are moved to its head. The scan checks count them in every flop scanned.

An antenna violation on a rerouted net is mended first by the router's layer change, as in the flow's own antenna rounds. Where that is not enough, a spare diode of the nearest group is taken off its tie and joined to the net.

Levels of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change is signed off on levels of its own, carina_lrt_eco and carina_lrt_revb_eco, each with a configuration that includes its revision's locked limits and the sign-off settings of the base levels. Release 1.2 was such a change, on release 1.1's layouts; its levels, patches, edits and base records are at its commit, 81b2b82, where `make signoff` rebuilds it. They are not on later commits. The scripts stay, for the next change: flow/metal_eco.mk (the make rules, which the Makefile does not include), flow/scripts/metal_eco.tcl (edits from spares), flow/scripts/metal_route.py (the held-net route), flow/scripts/metal_final.tcl, flow/scripts/metal_timing.tcl (every mode and corner, clock slew at typical included), and flow/base_record.mk and flow/base_record.tcl (the base record and its compare).

A change is set up on a released base as follows:

- Work from the release's commit, so that make rebuilds the base from its own RTL, testbench, test inputs, flow scripts and settings. No base stage may read a fix.
- Put the RTL and test fixes as patches in eco/. make applies them to a copy under build/eco/src and synthesizes that copy with the base's settings into build/carina_lrt_eco; the result is the ECO levels' netlist, shared by both revisions so that their logic stays equal.
- Write the edits as Tcl scripts in eco/ for each revision, include flow/metal_eco.mk after flow/base_record.mk, and set ECO_EDITS_A and ECO_EDITS_B to them. The edits take the nearest free spare of the needed cell, rewire pins and record every used spare, changed pin and touched net. A signal on a critical net reaches spares far from its driver through a spare buffer beside that driver.
- Add signoff/carina_lrt_eco.toml and signoff/carina_lrt_revb_eco.toml. Each has a [frozen] table whose start is its base's final database, keeping base_layers, ports, pins, pin_order and outline (and clock_tree on a revision whose tree the change leaves alone), and goals that hold cells_added, cells_removed, cells_resized and cells_moved at 0. The logic is compared with the patched RTL by equivalence.
- Before any edit, make compares each rebuilt base with the release's committed base record (flow/base/carina_lrt_final.txt and flow/base/carina_lrt_revb_final.txt) and stops on a difference.

The router moves neighbouring wires and clock trunks even when they are FIXED or dont_touch, so metal_route.py reads the edited layout from its DEF in a second database, turns every untouched net into a special net with its shapes as special wires, and routes only the touched nets. A net routed clean in one pass keeps its wiring and is held in later passes; the nets that a violation names are routed again, with the held nets named or lying within ECO_FREE_MARGIN_UM of it on the same layer, which lose their base wiring. The wiring is copied back into the edited database from the routed DEF and compared shape by shape.

A base record lists every instance of a routed database, fill included, with its master, location, orientation and placement status, as a digest for each master and in total, written by flow/base_record.tcl (make base-record and base-record-revb). It holds no wiring, pins or nets, so it shows that the cells of a rebuilt base are where they were, not that its routing is. Each release commits the records of its own clean build as generated files. Release 1.3 writes its records from its own clean build, which has not yet finished (runs/r18_all_layer.rst); compared with that build they show nothing, and the release claims nothing from them. They serve the next metal-only change, which compares its rebuilt base with them.

Release 1.3 made the base respin that release 1.2 could not: the pins are placed from the pin input in the floorplan stage (Pins), the clock tree and every later repair are held to sign-off's clock slew limit at typical (Clocking), the spares stay FIRM through every repair step (Spare cells), and release 1.2's fixes are in the RTL, with revision B's [frozen] logic check against revision A's placed database.

Power grid
----------

VDD and VSS use Metal1 followpins on each row, horizontal Metal5 straps and vertical TopMetal1 straps over the core. The TopMetal1 straps (4.0 um, a VDD and VSS pair every 75.6 um) carry the block's VDD and VSS pins, and TopMetal2 is unused. The core Metal5 straps are 2.0 um wide, a pair every 75.6 um. Metal1 and Metal5 both run horizontally, so the followpins reach Metal5 through 4.0 um Metal4 straps laid under each TopMetal1 strap, where the via stacks' pads would otherwise block the same Metal4 tracks. The macro grids keep their own Metal5 straps (2.0 um, a pair every 37.8 um), which cross each SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and connect up to TopMetal1. Signals route on Metal2 to Metal5, with Metal1 left to cell pins and followpins. Static IR drop is at most 3% per rail (36 mV at 1.2 V), measured from the TopMetal1 pins, so the chip's own drop to those pins comes on top of it.

Timing budgets
--------------

Setup uncertainty is 250 ps and hold uncertainty 50 ps. Timing is met at the slow corner (1.08 V, 125 C) with OCV, and hold at slow and fast.

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - 2P read data to register
     - 8.333 - 6.6 x 1.05 - 0.25 = 1.15 ns for setup and wire, so the registers sit at the macro pins and the macro clocks may arrive early
   * - site read-modify-write loop
     - register, 3-to-1 mux, 24-bit add and write-data setup in 8.333 ns, with the four forward-select registers of each bank clocked at least 0.4 ns early, because each drives all 64 mux bits
   * - pix_* to S1
     - 8.333 - 3.3 - 0.25 = 4.78 ns
   * - S5 to tag_*
     - 8.333 - 3.3 - 0.25 = 4.78 ns
   * - S3 to S4 and S4 to S5
     - about 1.2 mm of wire each, one cycle with repeaters
   * - ahb_* and irq
     - 20 - 10 - 0.25 = 9.75 ns each way
   * - fit_solver
     - pipelined multiplier, one quotient bit a cycle in the divider, and the accumulator's magnitude through a six-level prefix OR instead of a 52-bit negation
   * - SRAM input hold
     - up to about 1 ns, met by the early macro clock

Multicycle paths are not used. Any that remains within one clock has a proof or a testbench assertion beside it.

Extracted capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast corner, and the flow's estimates at placement, clock tree and global route carry the same factors. The tree stage repairs setup to a 0.15 ns margin and hold to 0.03 ns. Global route reads about 0.6 ns pessimistic against the routed and extracted layout, so it repairs to 0.05 ns by sizing and then by buffering. The ECO on the routed database sizes to a 0.1 ns setup margin, buffers gates that are already at their largest drive strength where they drive 30 fF or more on a path below it, and repairs hold to 0.1 ns without delay cells, because every net that a hold buffer touches is rerouted and can lose about 50 ps of hold.
