Carina-LRT interface reference
==============================

Carina-LRT has four interfaces: the pixel input on the west edge, the tag output on the east edge, an AHB-Lite slave with an interrupt on the north edge, and the test pins on the south edge. The function behind them, the number formats and the limits on the pixel stream are given in the Carina-LRT specification. This page gives what is seen at the ports and registers.

Ports
-----

The top module is carina_lrt with parameter SCAN_LANES (1 or 2, default 1). Inputs are sampled and outputs launched on the rising edge of the clock named.

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     -
     - west
     - core clock, 120 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - pix_valid
     - in
     - 1
     - core_clk
     - west
     - group valid, no stall
   * - pix_data
     - in
     - 64
     - core_clk
     - west
     - lane k pixel at [16k+15:16k], lane 0 the lowest x
   * - pix_frame_start
     - in
     - 1
     - core_clk
     - west
     - first group of a frame, also starts its first line
   * - pix_line_start
     - in
     - 1
     - core_clk
     - west
     - first group of a line
   * - pix_frame_end
     - in
     - 1
     - core_clk
     - west
     - last group of a frame
   * - tag_valid
     - out
     - 1
     - core_clk
     - east
     - tagged group valid
   * - tag_data
     - out
     - 64
     - core_clk
     - east
     - the pixels as received
   * - tag_site
     - out
     - 40
     - core_clk
     - east
     - lane k site at [10k+9:10k] = {j[4:0], i[4:0]}
   * - tag_window
     - out
     - 4
     - core_clk
     - east
     - lane k window flag at [k]
   * - tag_frame_start, tag_line_start, tag_frame_end
     - out
     - 1 each
     - core_clk
     - east
     - the input markers, delayed with their group
   * - hclk
     - in
     - 1
     -
     - north
     - fabric clock, 50 MHz
   * - hresetn
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ahb_sel
     - in
     - 1
     - hclk
     - north
     - HSEL
   * - ahb_addr
     - in
     - 12
     - hclk
     - north
     - HADDR[11:0], byte address
   * - ahb_trans
     - in
     - 2
     - hclk
     - north
     - HTRANS
   * - ahb_write
     - in
     - 1
     - hclk
     - north
     - HWRITE
   * - ahb_size
     - in
     - 3
     - hclk
     - north
     - HSIZE
   * - ahb_wdata
     - in
     - 32
     - hclk
     - north
     - HWDATA
   * - ahb_ready
     - in
     - 1
     - hclk
     - north
     - HREADY of the bus
   * - ahb_rdata
     - out
     - 32
     - hclk
     - north
     - HRDATA
   * - ahb_readyout
     - out
     - 1
     - hclk
     - north
     - HREADYOUT
   * - ahb_resp
     - out
     - 1
     - hclk
     - north
     - HRESP, 0 OKAY and 1 ERROR
   * - irq
     - out
     - 1
     - hclk
     - north
     - level interrupt, registered on hclk
   * - scan_en
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - both
     - south
     - bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 9
     - both
     - south
     - chain inputs, chains 0 to 7 on core_clk and chain 8 on hclk
   * - scan_out
     - out
     - 9
     - both
     - south
     - chain outputs, tied to 0 in RTL and stitched by the flow

Pixel input and tag output
--------------------------

A group is one cycle with pix_valid = 1. The markers are read only in such a cycle, and cycles with pix_valid = 0 can fall anywhere. A frame can be a single group, which then carries all three markers. Each frame ends with its frame-end group before the next frame-start group. A frame start inside an open frame is outside this specification. The source must keep the line and tile limits of the Carina-LRT specification (Frame limits). Vertical blanking has no lower limit beyond one cycle, and the specification (Vertical blanking and fit time) gives which frame takes the step of a fit when the blanking is short.

A group sampled at edge n appears on the tag ports after edge n+4 and is sampled downstream at edge n+5. The latency is five cycles for all groups. tag_data and the three tag markers repeat the input of that group. tag_site and tag_window give each lane's site and window flag.

tag_valid is 1 only for groups of a frame that armed the front end, from its frame-start group to its frame-end group. The front end arms at a frame start when it is enabled, which it is once the clearing pass after reset or memory test has ended and while CTRL.MEMTEST is 0. A frame start arms it only if the front end was already enabled at the edge before, the edge at which the accumulate permission is sampled, so that a frame start on the edge that ends a clearing pass is treated as one during the pass. Groups outside such a frame leave nothing on the tag ports and are not accumulated. When tag_valid is 0, tag_window and the tag markers are 0, and tag_data and tag_site are undefined.

AHB-Lite slave
--------------

The slave takes a transfer when ahb_sel = 1, ahb_trans is NONSEQ or SEQ and ahb_ready = 1. Each transfer is a single 32-bit access. Bursts are served as separate transfers, and HBURST, HPROT and HMASTLOCK are not connected. IDLE and BUSY transfers get a zero-wait OKAY. Write data is taken in the first cycle of the data phase.

An accepted transfer to a mapped register crosses into core_clk and back, and completes with OKAY after 4 to 6 wait states at the nominal clocks. Six occur only when the transfer directly follows another one.

ERROR uses the two-cycle response (ahb_readyout 0 with ahb_resp 1, then ahb_readyout 1 with ahb_resp 1). A transfer is answered with ERROR, and has no effect, in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - wait states
   * - core or bridge in reset (core-ready low) when the address phase is sampled
     - 1
   * - ahb_size other than 2 (word)
     - 1
   * - ahb_addr[1:0] other than 0
     - 1
   * - core reset of at least the minimum length asserted while the transfer is in progress
     - ERROR from the third or fourth hclk edge after core_rst_n falls
   * - unmapped offset
     - 5 to 7
   * - MEM_CMD written while CTRL.MEMTEST is 0
     - 5 to 7
   * - SHADOW_A to SHADOW_TV written while STATUS.COMMIT_PENDING is 1
     - 5 to 7

A write that is cut short by a core reset of at least the minimum length may or may not reach the register file, and the reset clears the register in either case.

Registers
---------

Registers are 32 bits wide at word offsets. Reserved bits read 0 and ignore writes. A write to a read-only register is ignored and answered with OKAY. COMMIT and MEM_CMD read 0. Offsets not listed, 0x0AC among them, are unmapped.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] TRACK, [1] APPLY, [2] FFT_ARM, [3] MEMTEST
   * - 0x004
     - STATUS
     - RO
     - 0x002 (clearing pass)
     - see below
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] FIT_DONE, [1] FIT_REJECT, [2] FFT_DONE, [3] SLIP, [4] OVERRUN, [5] LATE, [6] DISCARD, [7] DROP
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x010
     - WINDOW
     - RW
     - 0x60
     - [7:0] HALF, 1/256 site
   * - 0x014
     - OCC_THRESHOLD
     - RW
     - 0x000100
     - [23:0] minimum S of a fitted site
   * - 0x018
     - GAIN
     - RW
     - 0x2000
     - [15:0] loop gain, unsigned Q2.14 (0x2000 = 0.5)
   * - 0x01C
     - TILE
     - RW
     - 0
     - [11:0] X, [27:16] Y, tile origin in pixels
   * - 0x020
     - SLIP_TOL
     - RW
     - 0x010
     - [11:0] slip tolerance, 1/16 bin
   * - 0x024 to 0x038
     - SHADOW_A, _B, _C, _D, _TU, _TV
     - RW
     - 0
     - host transform, Q12.20
   * - 0x03C
     - COMMIT
     - W
     - 0
     - any write requests the shadow transform
   * - 0x040 to 0x054
     - ACTIVE_A, _B, _C, _D, _TU, _TV
     - RO
     - 0
     - transform of the current frame, Q12.20
   * - 0x058 to 0x06C
     - STEP_D00, _D01, _D10, _D11, _EU, _EV
     - RO
     - 0
     - step of the last fit that ended ok, Q.20
   * - 0x070
     - FRAME_COUNT
     - RO
     - 0
     - frame starts that armed the front end, 32 bits, wraps
   * - 0x074
     - OVERRUN_COUNT
     - RO
     - 0
     - [15:0] overruns, saturating
   * - 0x078
     - LATE_COUNT
     - RO
     - 0
     - [15:0] late fits, saturating
   * - 0x07C
     - DISCARD_COUNT
     - RO
     - 0
     - [15:0] discarded solver results, saturating
   * - 0x080
     - SAT_COUNT
     - RO
     - 0
     - [10:0] marked sites skipped by the last scan
   * - 0x084
     - DROP_COUNT
     - RO
     - 0
     - [15:0] dropped lane contributions, saturating
   * - 0x088
     - FIT_CYCLES
     - RO
     - 0
     - [15:0] fit time of the last solver run, core cycles
   * - 0x08C
     - FFT_CYCLES
     - RO
     - 0
     - [15:0] start to done of the last FFT, core cycles
   * - 0x090
     - PEAK0
     - RO
     - 0
     - [5:0] ku, [13:8] kv (6-bit two's complement), [31:16] magnitude
   * - 0x094
     - PEAK1
     - RO
     - 0
     - as PEAK0
   * - 0x098
     - PEAK0_NB
     - RO
     - 0
     - [15:0] m(ku-1, kv), [31:16] m(ku+1, kv)
   * - 0x09C
     - PEAK0_NB_V
     - RO
     - 0
     - [15:0] m(ku, kv-1), [31:16] m(ku, kv+1)
   * - 0x0A0
     - PEAK1_NB
     - RO
     - 0
     - as PEAK0_NB, for peak 1
   * - 0x0A4
     - PEAK1_NB_V
     - RO
     - 0
     - as PEAK0_NB_V, for peak 1
   * - 0x0A8
     - PAIRING
     - RO
     - 0
     - [0] swapped (pairing B), [1] slip, [27:16] larger paired distance, 1/16 bin, saturating at 4,095
   * - 0x0B0
     - MEM_ADDR
     - RW
     - 0
     - [8:0] word, [18:16] macro
   * - 0x0B4
     - MEM_WDATA
     - RW
     - 0
     - write data
   * - 0x0B8
     - MEM_RDATA
     - RO
     - 0
     - data of the last MEM_CMD read
   * - 0x0BC
     - MEM_CMD
     - W
     - 0
     - [0] 1 write, 0 read
   * - 0x0C0
     - CONFIG
     - RO
     - SCAN_LANES | 0x2000
     - [1:0] SCAN_LANES, [15:8] grid size 0x20
   * - 0x0C4
     - PEAK_RADIUS
     - RW
     - 0
     - [4:0] outer radius of the peak search in bins, 0 for none

CTRL
~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - TRACK
     - accumulate and fit frames that start while it is 1
   * - 1
     - APPLY
     - stage the result of each fit that ends ok
   * - 2
     - FFT_ARM
     - write 1 to capture the next tile, reads 1 while the capture is armed or running
   * - 3
     - MEMTEST
     - 1 stops the engine and opens memory test access, 0 resumes through a clearing pass

A write of 1 to FFT_ARM is ignored while STATUS.FFT_BUSY or MEMTEST is 1. Writing 0 to FFT_ARM has no effect.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - 1 while
   * - 0
     - ARMED
     - the front end is armed, from the frame start that arms it until the front end is disabled. A frame end does not clear it
   * - 1
     - CLEARING
     - a clearing pass runs
   * - 2
     - SCANNING
     - a fit scan waits for the banks to drain or runs, from the edge after the frame-end group of an accumulated frame
   * - 3
     - SOLVING
     - the solver runs
   * - 4
     - FFT_BUSY
     - a capture is armed or running, or the FFT or the peak search runs
   * - 5
     - COMMIT_PENDING
     - a commit waits for the next frame start
   * - 6
     - STAGED
     - a solver result waits for the next frame start
   * - 7
     - LAST_FIT_OK
     - the last solver run ended ok
   * - 8
     - LAST_SINGULAR
     - the last solver run was rejected as singular
   * - 9
     - LAST_RANGE
     - the last solver run was rejected as out of range
   * - 10
     - SLIP
     - the last peak search flagged a slip

Bits 7 to 9 are all 0 until the first solver run ends.

Interrupts
~~~~~~~~~~

Each IRQ_STATUS bit is set by its event and cleared by writing 1 to it. irq is 1 while any bit is set in both IRQ_STATUS and IRQ_ENABLE. The level crosses into hclk through a two-stage synchronizer, so irq follows a change two or three hclk edges later. After a write that clears the last enabled bit, irq falls no later than one hclk cycle after the end of that write's data phase.

.. list-table::
   :header-rows: 1

   * - bit
     - set when
   * - FIT_DONE
     - the solver ends ok, whether or not APPLY is set
   * - FIT_REJECT
     - the solver ends singular or out of range
   * - FFT_DONE
     - the peak search ends and its results are in the registers
   * - SLIP
     - the peak search ends with the slip flag set
   * - OVERRUN
     - an overrun is counted
   * - LATE
     - a late fit is counted
   * - DISCARD
     - a solver result is discarded and counted
   * - DROP
     - a lane contribution is dropped

An event sets its bit even when its counter has saturated. Counters are cleared only by the core reset. DROP_COUNT adds all lanes dropped in a cycle, up to three.

Fit results
~~~~~~~~~~~

Each solver run updates FIT_CYCLES and STATUS bits 7 to 9. A run that ends ok also updates the STEP registers. SAT_COUNT shows the count of the last scan, and a clearing pass leaves it at 0. FFT_CYCLES is updated when the FFT ends. The peak registers, PAIRING and STATUS.SLIP are updated together when the peak search ends.

Multi-word values are read one word per transfer. A frame start or a solver end between two reads can give words from two different updates. Software that needs a consistent set reads FRAME_COUNT before and after the ACTIVE words, or reads the STEP and peak registers only after the interrupt and before the next fit or tile can end.

Transform staging
~~~~~~~~~~~~~~~~~

The host writes SHADOW_A to SHADOW_TV and then writes COMMIT, which sets COMMIT_PENDING. While COMMIT_PENDING is 1 the shadow words hold the committed set. A write to any of them is answered with ERROR and leaves the word unchanged, so the host waits for COMMIT_PENDING = 0 before it writes the next set. A solver run that ends ok with APPLY = 1 stages its result and sets STAGED. A result staged while another waits replaces it, and the replaced result is not counted in DISCARD_COUNT. Each frame start loads, in order of priority, the shadow transform if a commit is pending, else the staged result, else the active transform again. The load takes place at the edge that samples the frame-start group, and the loaded transform is shown in ACTIVE from then on.

A COMMIT write sets COMMIT_PENDING at the edge after its access in the core, and a solver result is staged at the edge after the solver's done pulse. A frame start consumes only the commit and the staged result that were present before its loading edge, and clears COMMIT_PENDING and STAGED for them. A commit or a result that arrives at the loading edge or later stays pending for the next frame start. This covers a done pulse in the cycle just before the loading edge and one in the cycle just after it, which is the cycle of the frame start itself.

When a frame start applies a commit, every solver result that belongs to a frame before it is discarded. That covers the result staged at that moment, a result staged at the loading edge or whose done pulse falls in the cycle of the frame start, and a fit still in its scan or solver, which is discarded when it ends. Such a result was measured against the old transform and would undo the host's. A discarded result is never staged. It adds 1 to DISCARD_COUNT and sets IRQ_STATUS.DISCARD if it ended ok with APPLY = 1, and its solver run updates FIT_CYCLES, STEP, STATUS and FIT_DONE like any other.

Memory test access
~~~~~~~~~~~~~~~~~~

While CTRL.MEMTEST is 1, a write to MEM_CMD makes one access to the word MEM_ADDR.WORD of the macro selected by MEM_ADDR.MACRO. A write stores MEM_WDATA, and a read loads MEM_RDATA within 4 core cycles, before any following AHB transfer can reach the register file.

.. list-table::
   :header-rows: 1

   * - MACRO
     - macro
     - word contents
   * - 0
     - u_bank0.u_ram_lo
     - site {j, i[4:1]} with i even, record bits [31:0] = {Mx[11:0], My}
   * - 1
     - u_bank0.u_ram_hi
     - record bits [63:32] = {S, Mx[19:12]}
   * - 2
     - u_bank1.u_ram_lo
     - as 0, i odd
   * - 3
     - u_bank1.u_ram_hi
     - as 1, i odd
   * - 4
     - u_tile.u_ram
     - tile row r, word w at r*16 + w
   * - 5
     - u_fft.u_bank0
     - FFT points of even address parity, {im, re}
   * - 6
     - u_fft.u_bank1
     - FFT points of odd address parity
   * - 7
     - none
     - no access, a read loads 0

Writing 1 to MEMTEST stops the engine at once. The front end disarms, so tags stop after the groups already in the pipeline. A scan, the solver, a capture, the FFT and the peak search are abandoned without results or interrupts, and their STATUS bits clear. This includes an FFT that ends at the edge where MEMTEST is set. FFT_CYCLES then keeps its old value until the next FFT ends, and no peak search starts. The active transform, a pending commit and a staged result are kept. Writing 0 to MEMTEST starts a clearing pass of the four bank macros, and the front end arms again at the first frame start after it.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - an event sets an IRQ_STATUS bit in the cycle that a write clears it
     - set wins, the bit stays 1
   * - host write to SHADOW and a solver result
     - separate registers, both kept, the frame start decides as below
   * - pending commit and staged result at one frame start
     - the shadow is loaded, the result is discarded, DISCARD_COUNT counts it
   * - late solver result of a frame before a committed frame
     - discarded when it ends and counted
   * - solver done pulse in the cycle just before or just after a loading edge
     - staged after that frame start and applied at the next one, or discarded and counted if that frame start applies a commit
   * - COMMIT write near a frame start
     - applied at that frame start if COMMIT_PENDING was set before the loading edge, else at the next one
   * - SHADOW writes while COMMIT_PENDING is 1
     - answered with ERROR, the words keep the committed set that the frame start loads
   * - COMMIT while COMMIT_PENDING is 1
     - no further effect, one commit stays pending
   * - frame start during a clearing pass
     - not armed, not tagged, not counted
   * - frame start on the edge that ends a clearing pass
     - as during the pass, with TRACK on or off: not armed, not tagged, not counted. The next frame start arms the front end and, with TRACK on, is accumulated
   * - frame start after the frame-end group of an accumulated frame, until its scan ends
     - tagged, not accumulated, OVERRUN_COUNT counts it. With TRACK 0 such a frame start is tagged and not counted
   * - frame start while only the solver runs
     - tagged and accumulated, LATE_COUNT counts it, its step applies one frame later. With TRACK 0 such a frame start is tagged and not counted
   * - fit scan ends while the solver runs
     - the sums are discarded, OVERRUN_COUNT counts it
   * - MEM_CMD and a running engine
     - cannot meet, MEM_CMD is answered ERROR unless MEMTEST is 1, which stops the engine
   * - FFT_ARM while a tile is in capture, FFT or peak search
     - ignored
   * - FFT_ARM write near a frame start
     - the capture takes that frame or the next
   * - TILE write while FFT_BUSY is 1
     - the tile being captured is undefined
   * - SLIP_TOL or PEAK_RADIUS write while FFT_BUSY is 1
     - the running peak search may use either value
   * - WINDOW write during a frame
     - applies from a group boundary within three core cycles of the write, groups around it may use either value
   * - OCC_THRESHOLD write while SCANNING is 1
     - applies from the next scan
   * - GAIN write while SOLVING is 1
     - applies from the next solver run
   * - TRACK written during a frame
     - the frame keeps the accumulate decision made at its start
   * - APPLY cleared while a result is staged
     - the staged result stays and is applied

Resets at the ports
-------------------

The minimum reset lengths and what each reset clears are given in the Carina-LRT specification (Resets).

While core_rst_n is low, tag_valid, tag_window and the tag markers are 0, pixel groups are ignored, and every AHB transfer is answered with ERROR. core-ready rises on the second or third hclk edge after core_rst_n rises. A transfer whose address phase is sampled on the first or second hclk edge after the release gets ERROR, one sampled on the third gets either answer, and from the fourth edge on transfers are served. The first tags follow the first frame start after the clearing pass.

While hresetn is low, the slave drives ahb_readyout = 1, ahb_resp = OKAY, ahb_rdata = 0 and irq = 0, and takes no transfer. hresetn reaches the slave without a synchronizer, so the first transfer after hresetn rises is accepted. The bridge still leaves reset through its synchronizers, so transfers sampled on the first or second hclk edge after the release get ERROR, one sampled on the third gets either answer, and from the fourth edge on transfers are served. The core keeps running and keeps its registers.

An interrupt raised before a core reset falls within three hclk edges of its assertion, because the reset clears IRQ_STATUS.

A core reset shorter than the 60 ns minimum is outside this specification. It clears the core logic and the bridge's core half, but core-ready can stay high, because the core-ready synchronizer may never sample core_rst_n low. After the pulse the core half serves a request only once it has seen the request line low, so a transfer in progress ends in one of three ways:

* A transfer whose request rose before the core half saw the line low is never answered. ahb_readyout stays 0 until hresetn is asserted or core_rst_n is held low for at least 60 ns, which ends the transfer with ERROR.
* A transfer whose request rises later is served like any other, by the register file as the reset left it. This can happen to a transfer that directly follows another one, because its request waits until the acknowledge of the one before has fallen. A read of GAIN then returns its reset value 0x2000 with OKAY, and a write takes effect after the reset.
* A transfer whose request rises after the core half has left reset but before core-ready falls is answered with ERROR, and its access may still be made. A SLIP_TOL write whose address phase meets a core_rst_n pulse of 8 to 18 ns is answered so, and SLIP_TOL then reads the written value.

In each case an access reaches the register file whole and at most once, and never while the core half is in reset.
