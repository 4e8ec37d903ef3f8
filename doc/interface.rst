Patuxent-FAP interface specification
====================================

This is what the block shows at its ports and registers. Cycle numbers count
rising edges of ``clk``. A signal is sampled at a rising edge, and "in cycle
t" means "sampled at edge t". The function behind the ports is defined in the
specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - core clock, 160 MHz
   * - rst_n
     - in
     - 1
     -
     - core reset, asserted low, asynchronous assertion
   * - aresetn
     - in
     - 1
     -
     - AXI and register reset, asserted low, asynchronous assertion
   * - aclken
     - in
     - 1
     - clk
     - high in each clk cycle that ends on a rising edge of the SoC's AXI
       clock
   * - pix_valid
     - in
     - 1
     - clk
     - beat valid
   * - pix_sol
     - in
     - 1
     - clk
     - first beat of a line
   * - pix_eol
     - in
     - 1
     - clk
     - last beat of a line
   * - pix_data
     - in
     - 24
     - clk
     - two pixels, the earlier in bits 11:0
   * - res_valid
     - out
     - 1
     - clk
     - result word valid
   * - res_ready
     - in
     - 1
     - clk
     - the classifier takes the word
   * - res_eol
     - out
     - 1
     - clk
     - last word of a line
   * - res_data
     - out
     - 32
     - clk
     - ``{gy, gx}``, two signed 16-bit values, gy in bits 31:16
   * - s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_awready
     - 
     - 16, 3, 1, 1
     - aclk
     - write address channel
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - 
     - 32, 4, 1, 1
     - aclk
     - write data channel
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - 
     - 2, 1, 1
     - aclk
     - write response channel
   * - s_axi_araddr, s_axi_arprot, s_axi_arvalid, s_axi_arready
     - 
     - 16, 3, 1, 1
     - aclk
     - read address channel
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - 
     - 32, 2, 1, 1
     - aclk
     - read data channel
   * - irq
     - out
     - 1
     - aclk
     - any enabled sticky status bit is set
   * - scan_en, scan_in[15:0]
     - in
     - 1, 16
     - clk
     - scan shift enable and chain inputs; hold scan_en low in operation
   * - scan_out[15:0]
     - out
     - 16
     - clk
     - chain outputs; 0 in the RTL, driven after stitching

Clocks
------

``clk`` runs at 6.25 ns. The AXI ports are timed by ``aclk``, the SoC's AXI
clock at half the rate, whose rising edges are the clk edges that end the
cycles in which aclken is high. aclken must alternate 1, 0, 1, 0 and must
never be high in two consecutive cycles. The AXI signals change only right
after an aclk edge and are sampled at aclk edges.

Pixel port
----------

A beat is taken in a cycle in which pix_valid is high. A line is 4,096 beats,
with pix_sol on the first and pix_eol on the last, and beats may come at most
every second cycle (every fourth cycle at one lane). Gaps inside a line are
allowed. The port has no backpressure.

A line is started by a beat with pix_sol while CTRL.enable is 1 and the core
is not in reset. Beats outside a started line are ignored, and so is a pix_sol
beat while enable is 0. The processing settings of the line are captured in
the cycle of its pix_sol beat.

The next line's pix_sol beat may follow the previous pix_eol beat at the same
spacing as the beats of a line, and any longer blanking is allowed. A beat
finds a lane FIFO full (an input overflow, below) only when beats come closer
together than this spacing, or at one lane when a line follows a cut line too
soon. There the padding of the cut line leaves the lane FIFO full, so the next
pix_sol beat must come 128 cycles or more after the first clk edge at which
STATUS.line_active reads 0.

Errors on the pixel port
~~~~~~~~~~~~~~~~~~~~~~~~

A line is cut short by any of these events:

- a beat with pix_eol that is not the 4,096th (framing error)
- a beat with pix_sol inside a started line (framing error); that beat does
  not start a line
- the 4,096th beat without pix_eol (framing error)
- a beat that finds a lane FIFO full (input overflow); the beat is lost

The beat that carries an early pix_eol is taken, a pix_sol beat inside a line
is not, and a beat that finds a FIFO full is lost. From the event on, the line
takes no more beats. The block completes it with
padded pixels of value 2,048, which the window multiply turns into 0, up to
8,192 pixels, at the lanes' own rate, and emits all 2,048 result words of it, the last with
res_eol. Beats that arrive while the padding runs are ignored, and a pix_sol
among them starts no line. The previous-line-valid flag is cleared at the end
of a cut line, so the next line's gy is 0 and it is unwrapped without the
across-line step. A framing error sets IRQ_STATUS.framing, an input overflow
IRQ_STATUS.in_overflow.

Results port
------------

A word is transferred in a cycle in which res_valid and res_ready are both
high. res_valid stays high, and res_data and res_eol stay unchanged, until the
word is transferred. Words leave in column order, 2,048 a line, with res_eol
on the last. res_ready may change in any cycle. While res_ready is high and
the FIFO holds words, one word is transferred every cycle.

Output overflow
~~~~~~~~~~~~~~~

The output FIFO holds 32 words, one of which is kept for a line end. A word
that is not the last of its line is dropped when fewer than two entries are
free, when an earlier word of its line was dropped, or when a line end is
pending. Each dropped word counts in DROP_COUNT and sets
IRQ_STATUS.out_overflow. The last word of a line is stored when an entry is
free and no line end is pending. Otherwise it is dropped, counted, and a line
end becomes pending. Pending line ends leave as the word 0x0000_0000 with
res_eol, one for each line, in line order and ahead of any word of a later
line, as entries become free. Every line taken therefore ends with exactly one
res_eol.

Invalid peaks (revision C)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C adds IRQ_STATUS.no_peak. It is set when the tracker applies the
peak of a window that is not valid, as defined in the specification under
Peak search and Carrier tracker: the power at the peak is under the
threshold, the search band is empty (band_lo greater than band_hi), or the
window holds a padded pixel. Every such window sets it, each valid one
leaves it as it is, and so does a window that the tracker never applies
because the core was reset first. A window applied at edge 1 or 2 of a core
reset (numbered as under Resets), or while the AXI side is in reset, may be
lost, since the reset clears the bit's catch register or the bit itself. The bit is set by the second aclk edge
after the clk edge at which the tracker applies the window's peak. Every
window of a line is applied before the line's res_eol word is transferred,
so a read whose address is taken four clk cycles or more after that transfer
shows the bit for every invalid window of the line.

IRQ_ENABLE bit 3 enables no_peak into irq. The bit follows the rules of the
other sticky bits, stated under Registers below.

In every other layout IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 read 0 and ignore
writes, as all unlisted bits do. Software tells the revisions apart by
writing 1 to IRQ_ENABLE bit 3 and reading it back. The RTL builds revision C
when the macro FAP_NO_PEAK_IRQ is defined.

AXI4-Lite slave
---------------

Addresses are byte addresses of 16 bits. Every access is one 32-bit word.
Address bits 1:0 are ignored. s_axi_wstrb is ignored, and a write always
writes the whole register. The slave takes a write when s_axi_awvalid and
s_axi_wvalid are both high, and raises s_axi_awready and s_axi_wready
together for one cycle. It serves one request at a time. When a write (both
channels valid) and a read are presented in the same aclk cycle, the write is
served first. s_axi_awprot and s_axi_arprot are ignored.

A register access is made at the aclk edge that completes its address
handshake. A read returns the value at that edge, and a write takes effect
from it. The response of a register access is valid from the next aclk edge.

Responses are OKAY (0), SLVERR (2) for a memory access that is refused, and
DECERR (3) for an address that maps to nothing. A refused or unmapped read
returns 0. A write with SLVERR or DECERR changes nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x0000
     - ID
     - R
     - 31:8 0x464150, 7:0 LANES
     - 
   * - 0x0004
     - CTRL
     - RW
     - 0 enable
     - 0
   * - 0x0008
     - STATUS
     - R
     - 0 core_reset (core in reset), 1 idle (distributor, lanes and back end
       empty, while words may still wait in the output FIFO and the results
       port), 2 line_active (a line is being taken or padded)
     - 
   * - 0x000C
     - IRQ_STATUS
     - R, write 1 to clear
     - 0 in_overflow, 1 framing, 2 out_overflow, 3 no_peak (revision C only)
     - 0
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 2:0, and 3 in revision C only
     - 0
   * - 0x0014
     - BAND
     - RW
     - 6:0 band_lo, 22:16 band_hi
     - 8, 120
   * - 0x0018
     - TRACK
     - RW
     - 2:0 track_shift, 14:8 carrier_init, 22:16 ref_bin
     - 2, 64, 64
   * - 0x001C
     - THRESHOLD
     - RW
     - 15:0 threshold
     - 0
   * - 0x0020
     - DROP_COUNT
     - R
     - 31:0 output words dropped since core reset, saturating
     - 0
   * - 0x0024
     - CENTRE
     - R
     - 14:0 the tracker's c
     - 
   * - 0x0028
     - LINE_COUNT
     - R
     - 31:0 lines started since core reset, each counted from the second
       clk edge after its pix_sol beat
     - 0

Unlisted bits read 0 and ignore writes. The sticky bits are set by the core.
A read whose address handshake comes four clk cycles or more after the
transfer of a line's res_eol word shows in_overflow, framing and out_overflow
for every event of that line. A write of 1 clears a bit, and a bit that is
set and cleared in the same cycle stays set. irq is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero, and follows a change of either within
two aclk cycles.

carrier_init is read at clk edge 3 of the core reset's release, and CENTRE
shows it from edge 4. DROP_COUNT, CENTRE and LINE_COUNT belong to the core,
read as 0 while it is in reset, and are cleared by core reset only.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addresses
     - memory
     - word i holds
     - served
   * - 0x1000 to 0x13FC
     - window coefficients
     - h[i], bits 15:0, written to every lane, read from lane 0
     - while CTRL.enable is 0 and STATUS.idle is 1
   * - 0x4000 to 0x5FFC
     - reference phase
     - ref[i] for column i, bits 15:0
     - always, outside core reset
   * - 0x6000 to 0x7FFC
     - column gain
     - g[i] for column i, bits 15:0
     - always, outside core reset

A memory access is refused with SLVERR while the core is in reset, and an
access to the window coefficients also while the block is enabled or not
idle. Such an access is answered one aclk cycle later than a register access
and touches no memory. A read of a memory returns the word in bits 15:0 and 0
above.

The back end reads the reference and gain memories once for every four
columns. It has priority, and an AXI access to the same memory waits for the
next free cycle, at most four clk cycles. An AXI write to a column takes effect
for every column that the back end reads after the write's response. For a
column that is read in the same cycles the order is free, and the back end
gets either the old or the new value.

Resets
------

Each reset input is sampled by two flops on its own clock, for assertion and
for release, so the internal resets change only right after a clock edge.
Counting the first clock edge at which the reset input is sampled at its new
level as edge 1, the logic enters or leaves reset right after edge 2. Every
flop, memory control included, therefore changes in step with the clock. The
clock must run while a reset is low, for at least three of its cycles.

rst_n alone
~~~~~~~~~~~

- The lanes, tracker, line settings store, back end, output FIFO and results
  port restart. A line in progress is lost with its results, and no res_eol is
  sent for it. The previous-line-valid flag is cleared, and c is set to
  carrier_init.
- The registers and the contents of every memory are kept.
- res_valid is low from edge 2 after rst_n falls. Beats are ignored until
  the core is out of reset. A pix_sol beat is taken from clk edge 3 on.
- The AXI slave keeps serving registers. Memory accesses are refused with
  SLVERR until edge 3. A memory write in progress when rst_n falls is
  answered OKAY if the memory took it at edge 2 or earlier, and is otherwise
  refused with SLVERR and changes nothing. A memory read in progress is
  answered OKAY with its word or refused with SLVERR.
- STATUS reads 0x3 at every aclk edge after edge 2 until the core leaves
  reset. core_reset is set, idle is set because the distributor, lanes, back
  end and output FIFO are held empty, and line_active is clear because no
  beat is taken.

aresetn alone
~~~~~~~~~~~~~

- The registers return to their reset values, so enable becomes 0. The core
  finishes the line in progress under the settings it captured and then takes
  no new line.
- s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid
  are low from aclk edge 2 after aresetn falls. A request present at aclk
  edge 3 after the release is served.
- The sticky bits are cleared, and irq is low from aclk edge 2.
- No register can be read while the slave is in reset. STATUS belongs to the
  core, so the first read after the release shows the core as it is, a line
  still in progress included.

Both together
~~~~~~~~~~~~~

The block starts as after power-up. Memory contents are undefined until
written.

Integration notes
-----------------

- Window coefficients, reference and gain are written by software before the
  first line. A gain of 16,384 is unity.
- The classifier must accept results at the line rate on average, and
  words come in bursts of up to 48 at one a cycle. A single res_ready stall
  of up to 29 cycles, with res_ready high otherwise, never loses a word. A
  longer one can, as described under output overflow.
