.. ============================================================================
.. interface.rst : ports, registers and transfer rules
.. ============================================================================

=================================
Tukuche-RFU interface description
=================================

1. Overview
===========

Tukuche-RFU takes one command for each 8x8 block of a luma prediction block,
reads the reference tiles that the block needs over an AXI4 read master,
decodes them and returns the block as sixteen beats of four 16-bit prediction
samples. Reference pictures are described by registers on an AXI4-Lite slave.
This document gives everything that is visible at the ports and registers. The
arithmetic of positions and filters follows ITU-T H.266 (V3, 09/2023), clauses
8.5.6.3.1 and 8.5.6.3.2, and is restated in section 6 so that a model can be
written from it.

The block has two clocks. clk_core (833 ps) runs the datapath and every port
except the AXI4-Lite slave. clk_cfg (1,666 ps) is divided from clk_core at the
source and is phase aligned with it, so every rising edge of clk_cfg coincides
with a rising edge of clk_core. The AXI4-Lite slave and the configuration
registers run on clk_cfg.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. All are on the west edge.

============  =====  =====  ======================================================
Port          Dir    Bits   Description
============  =====  =====  ======================================================
clk_core      in     1      Datapath clock
clk_cfg       in     1      Configuration clock, clk_core divided by two
rst_core_n    in     1      Reset of the clk_core domain, active low, synchronous
rst_cfg_n     in     1      Reset of the clk_cfg domain, active low, synchronous
scan_en       in     1      Scan shift enable, 0 in functional operation
scan_in       in     8      Scan chain inputs
scan_out      out    8      Scan chain outputs (driven low until scan insertion)
============  =====  =====  ======================================================

2.2 AXI4 read master
--------------------

The read master is clocked by clk_core and reset by rst_core_n. It issues
INCR bursts of 16-byte beats and uses a single ID, so the ID signals are not
present and every response returns in issue order. The pins are on the north
edge, first from the west, in the order of the table.

================  =====  =====  ====================================================
Port              Dir    Bits   Description
================  =====  =====  ====================================================
m_axi_arvalid     out    1      Read address valid
m_axi_arready     in     1      Read address ready
m_axi_araddr      out    32     Byte address, a multiple of 16
m_axi_arlen       out    8      Beats minus one (0 to 2)
m_axi_arsize      out    3      Always 4 (16 bytes)
m_axi_arburst     out    2      Always 1 (INCR)
m_axi_arcache     out    4      Always 4'b0011 (normal, non-cacheable, bufferable)
m_axi_arprot      out    3      Always 3'b000 (unprivileged, secure, data)
m_axi_rvalid      in     1      Read data valid
m_axi_rready      out    1      Read data ready
m_axi_rdata       in     128    Read data, byte i of the beat on bits 8i+7 to 8i
m_axi_rresp       in     2      Response, only 2'b00 (OKAY) counts as good
m_axi_rlast       in     1      Last beat of the burst
================  =====  =====  ====================================================

2.3 Command link
----------------

The command link is a valid/ready input on clk_core, reset by rst_core_n. Its
pins follow the read master on the north edge.

==========  =====  =====  ==============================================
Port        Dir    Bits   Description
==========  =====  =====  ==============================================
cmd_valid   in     1      Command valid
cmd_ready   out    1      Command ready
cmd_data    in     72     Command word (section 4)
==========  =====  =====  ==============================================

2.4 Prediction samples
----------------------

The sample output is a valid/ready output on clk_core, reset by rst_core_n. Its
pins follow the command link on the north edge.

==========  =====  =====  ================================================================
Port        Dir    Bits   Description
==========  =====  =====  ================================================================
pred_valid  out    1      Beat valid
pred_ready  in     1      Beat ready
pred_data   out    64     Four samples, sample k on bits 16k+15 to 16k (section 7)
pred_last   out    1      Asserted on the sixteenth beat of a block
pred_tag    out    1      Tag of the command that the beat belongs to, on every beat
==========  =====  =====  ================================================================

2.5 AXI4-Lite slave
-------------------

The configuration slave is clocked by clk_cfg and reset by rst_cfg_n. Its pins
are on the west edge. Protection signals are not present.

================  =====  =====  ==========================================
Port              Dir    Bits   Description
================  =====  =====  ==========================================
s_axil_awvalid    in     1      Write address valid
s_axil_awready    out    1      Write address ready
s_axil_awaddr     in     12     Write byte address, bits 1 to 0 ignored
s_axil_wvalid     in     1      Write data valid
s_axil_wready     out    1      Write data ready
s_axil_wdata      in     32     Write data
s_axil_wstrb      in     4      Byte strobes
s_axil_bvalid     out    1      Write response valid
s_axil_bready     in     1      Write response ready
s_axil_bresp      out    2      Always 2'b00 (OKAY)
s_axil_arvalid    in     1      Read address valid
s_axil_arready    out    1      Read address ready
s_axil_araddr     in     12     Read byte address, bits 1 to 0 ignored
s_axil_rvalid     out    1      Read data valid
s_axil_rready     in     1      Read data ready
s_axil_rdata      out    32     Read data
s_axil_rresp      out    2      Always 2'b00 (OKAY)
================  =====  =====  ==========================================

2.6 Transfer rules
------------------

Every port follows the usual valid/ready rules. A transfer takes place at a
rising edge at which both valid and ready are high. Once an output valid is
raised, it and its data stay unchanged until the transfer. Every output is
driven straight from a register, and no input reaches an output without a
register between them. Ready outputs do not depend on the valid of the same
channel in the same cycle.

3. Registers
============

3.1 Map
-------

The registers below are 32 bits wide and word aligned. Reading an address that
is not listed returns 0. Writing it has no effect. Both are answered with OKAY.
Fields not listed read as 0 and ignore writes. The reference registers repeat
for references r = 0 to 15 at 0x100 + 0x20 r.

==============  ==========  ======  ===========  ====================================================
Offset          Name        Access  Reset        Fields
==============  ==========  ======  ===========  ====================================================
0x000           ID          RO      0x5246_0101  [31:0] identification and version
0x004           CTRL        RW      0x0000_0000  [0] ENABLE, commands are accepted only while set
0x008           STATUS      RW1C    0x0000_0000  [6:0] sticky flags (section 3.3)
0x00C           CUR_WIN     RW      0x0000_0000  [15:0] left, [31:16] top scaling window offset of
                                                 the current picture, two's complement, in samples
0x100 + 0x20 r  REF_TILE    RW      0x0000_0000  [31:4] tile slot base address, [3:0] read as 0
0x104 + 0x20 r  REF_HDR     RW      0x0000_0000  [31:0] header byte base address
0x108 + 0x20 r  REF_SIZE    RW      0x0008_0008  [15:0] width, [31:16] height in luma samples
0x10C + 0x20 r  REF_RATIO   RW      0x4000_4000  [15:0] horizontal, [31:16] vertical scaling ratio
                                                 in units of 1/16384
0x110 + 0x20 r  REF_WIN     RW      0x0000_0000  [15:0] left, [31:16] top scaling window offset of
                                                 the reference, two's complement, in samples
==============  ==========  ======  ===========  ====================================================

3.2 Written values
------------------

A write applies its byte strobes to the current value, and the result is then
brought into range before it is stored. A ratio field below 2,048 becomes 2,048
and one above 32,768 becomes 32,768, and STATUS.RATIO_CLAMPED is set. A width or
height field below 8 becomes 8, and STATUS.SIZE_RAISED is set. A read returns
the stored value. The ratios therefore always lie between 1/8 and 2, and no
footprint can outgrow a window buffer slot.

3.3 Status flags
----------------

STATUS holds the sticky flags below. Writing 1 to a flag clears it. A flag that
is set and cleared in the same clk_cfg cycle stays set. Every flag is cleared by
rst_cfg_n only.

=====  ===============  =============================================================
Bit    Name             Set when
=====  ===============  =============================================================
0      RATIO_CLAMPED    a ratio field was brought into range on a write
1      SIZE_RAISED      a width or height field was raised to 8 on a write
2      HDR_BAD          a header byte of a footprint tile, in an OKAY beat, is 4 to 255
3      HDR_RESP_ERR     a header beat returned a response other than OKAY
4      TILE_RESP_ERR    a tile beat returned a response other than OKAY
5      WIDTH_OVERFLOW   a compressed tile's groups need bits past its units
6      HDR_EMPTY        a header byte of a footprint tile, in an OKAY beat, is 0 (an
                        empty tile)
=====  ===============  =============================================================

A header beat with an error response sets HDR_RESP_ERR for the footprint tiles
whose header bytes it carries. Those header bytes are not looked at, so no
byte in such a beat sets HDR_BAD or HDR_EMPTY, whatever its value.

Flags 2 to 6 are raised by events in the clk_core domain. Each event is held
until a clk_cfg edge has taken it, so outside a reset (section 9) an event is
never lost, whichever of the two clk_core edges of a clk_cfg cycle it occurs
on.

3.4 Write and read timing
-------------------------

The write address and write data channels are accepted independently, in
either order, each into a holding register. awready is high while the address
holding register is empty, and wready while the data holding register is
empty. Once both are full and no write response is waiting, the write is
applied at the next clk_cfg edge, both holding registers are emptied, and
bvalid is raised at that same edge. A read is accepted when arready is high.
The read data is taken from the registers as they stand before the accepting
edge, and rvalid is raised at that edge. One read and one write can be in
progress at the same time. When a read is accepted at the edge at which a write
to the same register is applied, the read returns the old value.

4. Command
==========

4.1 Command word
----------------

A command describes one 8x8 luma block of a prediction block. It carries the
origin of the prediction block, from which the positions are scaled, and the
offset of the 8x8 block inside it. Its fields are laid out in cmd_data as
follows.

========  =======  ============================================================
Bits      Name     Description
========  =======  ============================================================
10:0      org_x    Horizontal origin of the prediction block, xSb = 4 org_x
21:11     org_y    Vertical origin of the prediction block, ySb = 4 org_y
25:22     blk_x    Horizontal offset of the block in the prediction block, in
                   units of 8 samples
29:26     blk_y    Vertical offset of the block, in units of 8 samples
47:30     mv_x     Horizontal motion vector, 1/16 sample, two's complement
65:48     mv_y     Vertical motion vector, 1/16 sample, two's complement
69:66     ref_idx  Reference picture, selects the REF_* registers
70        hpel_if  Half-sample interpolation filter flag (hpelIfIdx of H.266)
71        tag      Returned with every beat of the block on pred_tag
========  =======  ============================================================

The block covers the current picture's samples 4 org_x + 8 blk_x to
4 org_x + 8 blk_x + 7 across and 4 org_y + 8 blk_y to 4 org_y + 8 blk_y + 7
down. (xSb, ySb) is the top-left sample of the prediction block, as ITU-T
H.266 clause 8.5.6.3.1 uses it, and every 8x8 block of one prediction block
carries the same origin, motion vector, reference and hpel_if. For a scaled
reference the standard disables DMVR and BDOF, so the prediction block is the
whole coding unit, up to 128x128 (offsets up to 15). Where the standard
splits a coding unit into subblocks of 8x8 or more (DMVR and BDOF at 16x16,
subblock temporal motion vector prediction at 8x8), each subblock is a
prediction block with its own origin. The 8x8 blocks of a prediction block can
be sent in any order and interleaved with other commands.

Subblock modes whose subblocks are smaller than 8x8, such as affine motion
with 4x4 subblocks, give each subblock its own motion vector and cannot be
carried by one command. A prediction block 4 samples wide or high is sent
with that offset at 0. The samples of its commands that fall outside it are
computed and returned like the others, and the predictor drops them.

4.2 Acceptance
--------------

cmd_ready is high when CTRL.ENABLE is set, a command context is free and
neither reset has been sampled low (section 9 gives the edge at which each
reset takes it low). Six contexts are held, and no buffer stands ahead of
them, so a command offered while cmd_ready is low is neither held nor copied
before the edge that accepts it. A context is freed once the address generator
has taken its command, so up to 16 blocks can be in flight between acceptance
and their last beat (run 2026-12-22 streams). A command takes the reference
registers of its ref_idx, and CUR_WIN, as they stand at the clk_core edge at
which it is accepted, and uses that copy to the end. A register write whose
response has been taken before a command is accepted is seen by that command.
A write whose address or data is accepted after the command is not. For a
write in progress while the command is accepted the order is free, and the
command sees either the whole old or the whole new register value.

Blocks are returned in the order in which their commands were accepted.

5. Reference storage
====================

5.1 Tiles and headers
---------------------

A reference picture of width W and height H is stored as tiles of 8x4 samples
of 10 bits. The picture holds T = ceil(W / 8) tiles across and ceil(H / 4) tile
rows. Tile (tx, ty) has a 48-byte slot at REF_TILE + 48 (ty T + tx) and a header
byte at REF_HDR + ty T + tx. Addresses wrap modulo 2^32. The header value h
gives the 16-byte units of the slot that are used.

=========  ==============================================================
h          Tile content
=========  ==============================================================
1          Compressed, 16 bytes
2          Compressed, 32 bytes
3          Raw, 48 bytes read, of which 40 are used
0          Empty. The tile is not read and every sample is 512.
4 to 255   Malformed. The tile is not read and every sample is 512.
=========  ==============================================================

Tile data is read as a bit stream, least significant bit first: bit 8k + i of
the stream is bit i of byte k of the slot.

5.2 Raw tile
------------

Sample (row y, column x) of a raw tile, y = 0 to 3 and x = 0 to 7, is the
10-bit field at stream bit 10 (8 y + x).

5.3 Compressed tile
-------------------

A compressed tile holds eight 4-bit group widths w0 to w7 at stream bits 4g to
4g + 3, followed by the residuals. Group g covers row g / 2 (integer division),
columns 4 (g mod 2) to 4 (g mod 2) + 3. The four residuals of group g, in
column order, are w_g bits each and start at stream bit
32 + 4 (w0 + ... + w(g-1)). A residual is the two's complement value of its w_g
bits taken modulo 1024, and a width of 0 gives residuals of 0. Stream bits at
or past 128 h read as 0. When 32 + 4 (w0 + ... + w7) exceeds 128 h,
STATUS.WIDTH_OVERFLOW is set and the tile is decoded with those zero bits.

The samples are rebuilt from the residuals r(y, x), modulo 1024:

* s(0, 0) = 512 + r(0, 0)
* s(y, 0) = s(y - 1, 0) + r(y, 0) for y > 0
* s(y, x) = s(y, x - 1) + r(y, x) for x > 0

5.4 Malformed data and read errors
----------------------------------

A tile is read only if its header byte is 1, 2 or 3 and the header beat that
carried it returned OKAY. Otherwise every sample of the tile is 512, and the
tile sets the header flag of section 3.3 that its header byte and response
give. An empty tile and a malformed one differ only in that flag. If any beat
of a tile read returns a response other than OKAY, every sample of that tile
is 512 and STATUS.TILE_RESP_ERR is set. Such a tile is not decoded, so it
never sets STATUS.WIDTH_OVERFLOW.

A footprint in which no tile is read, because every tile is empty or
malformed or its header byte came in a beat with an error response, goes
through the unit like any other. Its tiles are dispatched in raster order as
fills of 512, and the first of them takes a window buffer slot. The header
store, which holds the header bytes of footprints that wait for their tiles,
releases each of the footprint's rows once the tiles of that row are
dispatched. The block is returned with every sample v = 8,192 (pred_data 0
in every lane), and its header bytes set the flags of section 3.3
(STATUS.HDR_EMPTY, STATUS.HDR_BAD and STATUS.HDR_RESP_ERR). Any number of
such commands in a row complete, and the commands after them are not held.

6. Positions and filters
========================

6.1 Reference positions
-----------------------

For a command with origin (xSb, ySb) = (4 org_x, 4 org_y), offsets blk_x and
blk_y, motion vector (mvx, mvy) and reference r, with ratios Rx and Ry,
reference window offsets (Lr, Tr) and current window offsets (Lc, Tc), the
horizontal positions of the eight output columns l = 0 to 7 are computed
exactly as ITU-T H.266 clause 8.5.6.3.1 does for the prediction block's
column xL = 8 blk_x + l, with signed integers of unlimited width and floor
division for every right shift:

* refxSb = (((xSb - Lc) << 4) + mvx) Rx
* Ax = sign(refxSb) ((abs(refxSb) + 128) >> 8) + (Lr << 10) + 32
* Sx = (Rx + 8) >> 4
* refx(l) = (Ax + (8 blk_x + l) Sx) >> 6
* xInt(l) = refx(l) >> 4 and xFrac(l) = refx(l) & 15

The vertical positions yInt(j) and yFrac(j) of the eight output rows
j = 0 to 7 follow in the same way from ySb, blk_y, Tc, mvy, Ry and Tr.

Ax is shared by every 8x8 block of a prediction block. When Rx is 16,384 the
positions depend only on xSb + 8 blk_x, but at other ratios the origin
matters. At Rx = 21,845 with zero motion vector and window offsets, column 0
of the block at blk_x = 7 in a prediction block at xSb = 0 (xL = 56) has
refx = 1,194 (phase 10), while the same column taken as the origin of a
prediction block at xSb = 56 gives 1,195 (phase 11).

6.2 Reference samples and footprint
-----------------------------------

Output sample (row j, column l) is interpolated from the 8x8 reference samples
at columns xInt(l) - 3 + i and rows yInt(j) - 3 + k, i and k = 0 to 7. Every
column is clipped to 0 to W - 1 and every row to 0 to H - 1 before it is read,
which replicates the picture's edge samples. The footprint of a command is the
set of tiles that holds every clipped sample, tile columns tx0 to tx1 and tile
rows ty0 to ty1 with

* tx0 = clip(xInt(0) - 3) >> 3 and tx1 = clip(xInt(7) + 4) >> 3
* ty0 = clip(yInt(0) - 3) >> 2 and ty1 = clip(yInt(7) + 4) >> 2

It is at most 4 tiles across and 7 tile rows high.

6.3 Filter coefficients
-----------------------

The horizontal coefficients are chosen by Rx and the vertical ones by Ry, from
the luma tables of ITU-T H.266 clause 8.5.6.3.2:

==================  ==========================================================
Ratio R             Coefficients for phase p
==================  ==========================================================
R > 28,672          the 2x downsampling table
20,480 < R          the 1.5x downsampling table
R <= 20,480         the regular table, except that phase 8 takes the
                    alternative half-sample row (0, 3, 9, 20, 20, 9, 3, 0)
                    when hpel_if is 1 and R is 16,384
==================  ==========================================================

The table applies to each direction alone. With hpel_if set, a block at
Rx = 20,480 and Ry = 16,384 takes the regular row at horizontal phase 8 and
the alternative row at vertical phase 8.

6.4 Filtering
-------------

Every block is filtered horizontally and then vertically, also at phase 0,
which gives the same result as the standard's cases without a filter pass,
because phase 0 of the regular table is a unit tap of 64.

* h(y, l) = (sum over i of fH(xFrac(l), i) ref(y, clip(xInt(l) - 3 + i))) >> 2,
  for every reference row y that output column l needs
* v(j, l) = (sum over k of fV(yFrac(j), k) h(clip(yInt(j) - 3 + k), l)) >> 6

Both shifts truncate (floor). h fits in 16 bits signed. v is the standard's
predSampleLX and lies between -16,880 and 33,247.

7. Prediction output
====================

Each block is returned as 16 beats in raster order: beat 2j + g carries row j,
columns 4g to 4g + 3, column 4g + k on pred_data bits 16k + 15 to 16k. Each
sample is v(j, l) - 8,192 in 16-bit two's complement, so the full range of v
fits. pred_last is set on beat 15 only, and pred_tag carries the command's tag
on every beat.

8. Read requests
================

8.1 Header reads
----------------

For each tile row ty of a footprint, the header bytes of tiles tx0 to tx1 are
read with one burst from their first byte's address rounded down to a multiple
of 16, with one or two beats to cover the last byte. A command's header bursts
are issued in ascending tile rows. Header bytes are taken from the beats at
their byte lanes.

8.2 Tile reads
--------------

The tiles of a footprint are read in raster order, tile rows from ty0 and tiles
from tx0 within a row. A tile whose header allows it (section 5.4) is read with
one burst of h beats from its slot address. Tiles that are not read still take
their place in that order.

8.3 Ordering and splitting
--------------------------

A burst that would cross a 4 KB boundary is issued as two bursts split at that
boundary. Up to 32 bursts are outstanding. The header reads of a command are
issued before its tile reads, and may be issued while earlier commands' tile
reads are still being issued, so header and tile bursts of different commands
interleave. Apart from that, reads are issued in command order. The interleaving
of header reads with earlier commands' tile reads is free. m_axi_rready can be
low for any number of cycles when the internal return buffer is full.

9. Resets
=========

Each reset acts on its own domain only. The table gives the outcome of each.

=============  ========================================================================
Reset          Outcome
=============  ========================================================================
rst_cfg_n      Every register returns to its reset value, so CTRL.ENABLE is cleared
               and STATUS is cleared. An event of flags 2 to 6 that reaches STATUS
               while rst_cfg_n is asserted is lost. The AXI4-Lite slave returns to
               idle, with awready, wready, arready, bvalid and rvalid low while the
               reset is asserted. cmd_ready goes low at the first clk_core edge that
               samples rst_cfg_n low, so a command is accepted at that edge at the
               latest, with the registers as they stood before it. cmd_ready stays
               low until CTRL.ENABLE is set again. Commands already accepted finish
               with the configuration that they copied. The clk_core domain keeps
               running.
rst_core_n     The command contexts, the read master, the tile decoder, the window
               buffer's slots, the filters and the output are emptied, and every
               valid output of the clk_core ports goes low. m_axi_rready and
               cmd_ready are low while the reset is asserted. The registers keep
               their values. Events that were waiting to reach STATUS may be lost.
=============  ========================================================================

The AXI4 fabric port, the command source and the inter predictor must be reset
with rst_core_n, and the AXI4-Lite master with rst_cfg_n, because a reset of
one side alone would cut a burst or a block that the other side has counted.
