R1: from placement to a clean route
===================================

These runs took the placed design (P2) through the clock tree, routing and
the ECO round. Figures are the flow's own extraction at the slow corner
unless a line says sign-off.

Clock tree
----------

The stock tree on the first placement gave 1,655 buffers, 0.89 ns of skew
and -0.48 ns of hold at the input capture registers. The tree now starts with
a hand-placed trunk of six buffers from the southwest pad up the west margin
to the middle of the band, the output port registers sit under one parent
buffer by the east pads, and the input capture registers hang on the first
level of the in_clk tree. Naming the branch nets for the tree builder left
the gated branches unbalanced (1.57 ns of skew) and was dropped. A skew
target of 0.2 ns grew to 0.61 to 0.65 ns after routing, so the builder aims
at 0.1 ns.

Router markers
--------------

The first detailed route left 63 markers, all TopVia2 shorts and cut spacing
on VDD at the ring corners (for example at (3253, 2078) um). Each north and
south VDD pad feed landed on a ring strap that already had a via array, and
put a second array over it. Feed vias now keep 1 um clear of arrays of the
same net: 63 markers became 0.

Placement by data flow
----------------------

The logic bunched in the middle of the band at a placement density of 0.62,
with the output registers 1 to 1.8 mm from the east pads and the input port
about 750 um from the west pads. Regions found from the pad and macro
positions now hold the input port by the west pads, the output port by the
east pads, the frame builder at the east end and each SRAM's capture
registers along its pin edge, at a density of 0.45. The remaining 15 edges of
global-route overflow sat at the ends of the metadata SRAM pair, which every
north-south route passes; holding those edges to 30% density cleared them.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - Hold (ns)
     - Overflow (edges)
     - Router markers
   * - first route
     - +0.95
     - +0.04
     - 16
     - 63
   * - feed vias
     - +0.95
     - +0.04
     - 16
     - 0
   * - regions, density 0.45
     - +0.82
     - +0.07
     - 15
     - 0
   * - low density at the metadata SRAMs
     - +0.89
     - +0.08
     - 0
     - 0

The frame request
-----------------

Without a hold exception in shift mode (sign-off keeps a hold check on every
clocked port), ``out_req`` to ``req_pending`` failed both ways::

    out_req (in)          0.874   (falling, func slow)
    u_pad_out_req/p2c     1.561
    hold12048..12051      2.634   (four delay cells for shift hold)
    slack                -0.271   (func setup)
    ...
    u_pad_out_req/p2c     0.199   (rising, shift slow)
    slack                -0.310   (shift hold)

The pad is fast rising and slow falling, the forwarded clock reaches its pin
9.65 ns after the core edge, and shift hold needs the data later than a
4 ns tree, so no padding fits both. Scan shift takes no frame request, so
``out_req`` is now gated by ``scan_en`` in the output port. The path stops in
shift, and the functional path needs no padding.

Lockup latch slew
-----------------

Sign-off's clocks check failed on 401 ps of slew at the typical corner
(limit 150 ps) on two scan lockup latches hanging straight on the output
port's clock gate output. Every load of that gated net now goes under a leaf
buffer, and the check passes.

Result
------

Sign-off on the routed DEF (commit 1efefce, clocks, slack, electrical):
setup slack +0.87 ns, hold slack +0.096 ns, clocks 27 of 27, slack 60 of 60.
The one electrical miss is the spi_miso pad's load, listed in
signoff/pending.
