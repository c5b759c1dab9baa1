Bimini-SPU integration notes
============================

Bimini-SPU (``bimini_spu``) is the tuple partitioning unit that sits beside
each HBM stack of the accelerator. It takes four 512-bit AXI4-Stream inputs
from the DMA fabric and returns four 512-bit AXI4-Stream outputs, one 64-byte
line of one partition per beat. It is configured over a byte-wide register
ring on its own clock. The port behaviour is specified in the Bimini-SPU
interface, and the design in the Bimini-SPU specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Pin
     - Functional mode
     - Notes
   * - ``clk``
     - 1.0 GHz
     - Core clock. Every stream port is timed to it.
   * - ``ring_clk``
     - 100 MHz, or any period of at least four ``clk`` periods
     - Ring clock. It may come from any source, because the block treats it
       as asynchronous to ``clk``.

In scan shift mode both clocks run at 100 MHz. ``scan_en`` is 1 during shift
and is timed as a port in that mode (see Scan).
Both clock pins are on the west edge. Keep both clocks running while a reset is
asserted, because every register below the reset synchronizers is reset
synchronously.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may be asserted
and released asynchronously. Each passes a two-flop synchronizer in its own
domain and is then distributed through registers, so a reset takes effect on
the first edge of its clock after it is asserted. Hold each reset low for at
least four cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - After release of
     - The block is ready when
   * - ``rst_n``
     - ``s*_axis_tready`` rises, about five ``clk`` cycles after the
       release. Until then no beat is accepted. Output TVALID stays low.
   * - ``ring_rst_n``
     - ``ring_in_ready`` rises, about five ``ring_clk`` cycles after the
       release. Until then no ring byte is accepted.

You can release the two resets in either order, and you can reset one domain
alone at any time.

- A core reset alone loses every tuple in flight and returns each lane's
  pending and applied copies to shift 0 (in the final revision, to radix mode
  on shift 0). The ring registers keep their values. To restore the
  configuration, send an apply again (see below), with no new writes.
- A ring reset alone clears the ring registers and drops every frame in
  flight. An apply request that a lane has not yet captured is dropped. A
  lane that has already captured keeps that copy pending, and the next apply
  frame that comes back unrefused commits it. The lanes keep their applied
  configuration and traffic goes on. After a ring reset, write the
  configuration of every lane that you use and send a broadcast apply, again
  until it comes back unrefused, before you apply to a single lane
  (Bimini-SPU interface, section Apply).

At power-up, assert both resets with both clocks running, release them, and
wait for both ready signals before you send traffic or ring frames.

Ring bring-up
-------------

The ring carries six-byte frames (header, address, four data bytes, least
significant first), whose format is given in the Bimini-SPU interface, section
Configuration ring. You send bytes on ``ring_in_valid`` and ``ring_in_data``
while ``ring_in_ready`` is high. Every byte passes 10 ring registers (node 0,
lanes 0 to 7 and the exit register) and comes back on ``ring_out_valid`` and
``ring_out_data``, which has no ready, so your receiver must take every byte.
Node 0 is the top. Lane k is reached with HOP k+1.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Frame
     - Byte 0
     - Byte 1
     - Data bytes
   * - Read IDENT of node 0
     - 0x01
     - 0x00
     - any, returns 55 50 53 42
   * - Read STATUS of node 0
     - 0x01
     - 0x01
     - any
   * - Write SHIFT of lane 3 to 8
     - 0x20
     - 0x00
     - 08 00 00 00
   * - Apply on lane 3
     - 0x22
     - 0x00
     - any
   * - Write SHIFT of every lane to 8
     - 0x80
     - 0x00
     - 08 00 00 00
   * - Apply on every lane
     - 0x82
     - 0x00
     - any

A suggested bring-up is:

#. Read IDENT and check that it returns 0x42535055. This shows that the
   ring is closed through every node.
#. Write SHIFT of every lane, by broadcast or one lane at a time.
#. Apply, by broadcast or one lane at a time.
#. Check each returned frame. A frame that a node took comes back with HOP 15,
   and a broadcast frame keeps its HOP. A frame that comes back with OP 7 was
   refused because an apply was still in progress in that lane. Send it again.

In the final revision each lane also has MODE and four masks (Bimini-SPU
interface, section Registers, subsection Final revision registers). To
partition by hash, write the masks and MODE, then apply as for SHIFT. The apply
takes SHIFT, MODE and the masks together.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Frame (final revision)
     - Byte 0
     - Byte 1
     - Data bytes
   * - Write MASK0 of every lane to 0x0000_00FF
     - 0x80
     - 0x08
     - FF 00 00 00
   * - Write MASK3 of lane 3 to 0x8000_0000
     - 0x20
     - 0x0B
     - 00 00 00 80
   * - Write MODE of every lane to hash
     - 0x80
     - 0x01
     - 01 00 00 00
   * - Read REVISION of lane 3
     - 0x21
     - 0x03
     - any, returns 01 00 00 00

In the base revision these addresses are unused and read as zero, so read
REVISION first (1 on the final revision, 0 on the base) when one program
serves both.

Node 0 ignores broadcast frames. Bits 3:0 of STATUS are set, one per input
stream, when a beat arrived whose TKEEP was not packed. They stay set until a
core reset, and a ring reset leaves them.

Applying between passes
-----------------------

An apply moves the lane's SHIFT into a pending copy in the core domain. When
the apply frame has come back to the top, each stream takes the pending copy
at the first pass that starts after that, and a pass that is running keeps its
field. Both lanes of a pair switch on the same beat, so every pass of a stream
uses one field in both lanes, wherever the apply falls against the pass
boundary. The exception is a second apply captured while one lane of the pair
has not yet formed its first batch of the marked pass, which gives that pass
different fields in the two lanes (Bimini-SPU interface, section Apply, gives
the rule and how to avoid it). To choose the pass that takes the new field:

#. Send the apply, and wait until its frame has come back with OP 2.
#. Start that pass on every stream that the change concerns. Every later pass
   uses the new field too.

When an apply frame has come back, every lane that took it has captured the new
value, provided ``clk`` is running. Keep ``clk`` running from an apply until
its frame has come back. A frame that comes back while ``clk`` is stopped marks
no stream, so apply again once ``clk`` runs. The handshake that follows ends
about six ring cycles after the header has passed a lane, and until then the
lane refuses a further write or apply (OP 7). Leave at least 8 ring cycles
after the apply frame's header has come back before you send the next write or
apply to the same lane, or resend the frames that come back refused.

Pins
----

The block is an L shape, about 751 um x 258 um, with the northeast corner
notched (a third of the width by 40% of the height) for the decompression
engine. The outline is derived in the Bimini-SPU specification, section
Floorplan, from the lane outline, and is final only after the first placement
of the top.

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 40

   * - Pins
     - Edge
     - Layer
     - Placement
   * - ``s0_axis_*`` to ``s3_axis_*``
     - south
     - M7
     - Stream i under lane 2i, tuple by tuple with each tuple's TKEEP bits
       ahead of its data.
   * - ``m0_axis_*`` to ``m2_axis_*``
     - north
     - M7
     - Stream i over lane 2i+1 (lanes 1, 3 and 5), every second track clear
       of the M7 straps.
   * - ``m3_axis_*``
     - north
     - M5 and M7
     - In the free column between lane 5 and the notch (x = 463.3 to
       499.4 um), every second track.
   * - ``clk``, ``rst_n``, ``ring_*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_*``
     - west
     - M6
     - 1.28 um pitch, centred on the spine between the lane rows.

Every output pin stands on the north edge at y = 257.85 um, west of the notch.
Within a stream the pins run from west to east with TDEST first, then tuple by
tuple with each tuple's TKEEP bits ahead of its data, and TVALID, TREADY and
TLAST between tuples 3 and 4.

The DMA fabric launches stream inputs up to 450 ps after the clock edge and
must receive stream outputs 500 ps before the next edge. The ring ports have
4 ns each way. ``m*_axis_tready`` drives only the output FIFO of its stream.

The block's supplies are its M7 straps (VDD and VSS, 5.4 um pitch). It routes
signals and supplies on M1 to M7 only, so you can route over it on M8 and
above. The static IR limit of 2% per rail is spent inside the block (1.0% in
the lanes and 1.0% in the top), and counts from the M7 straps. Your grid above
them must keep its own drop out of that budget.

Scan
----

There are 20 chains. Chains 0 to 3 belong to the top's own logic, and chains
4+2k and 5+2k to lane k. Drive ``scan_in[19:0]`` and sample ``scan_out[19:0]``
at 100 MHz with ``scan_en`` at 1 and both clocks pulsing. Sign-off times
``scan_en`` as a port in the shift mode, from the pin through its tree to every
scan flop and clock gate, for setup and hold at the shift clock. Your scan
logic must meet the budgets below, which count from the mean arrival of the
core clock at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Shift mode budget
   * - ``scan_en``, ``scan_in[19:0]``
     - Input delay 4,000 ps max, 0 ps min
   * - ``scan_out[19:0]``
     - Output delay 4,000 ps max, 0 ps min

The scan flops have only an inverted output, so data inverts at every stage of
a chain. Chains that change clock domain have a lockup latch, so you can pulse
both clocks together. The reset synchronizers are not on any chain, so hold
both resets released during shift. In the RTL, ``scan_out`` is tied low until
the chains are inserted.

Views
-----

You receive these views of each revision, each in its own folder:
``make views`` writes the base revision's into ``build/views`` and
``make hash-views`` the final revision's into ``build/hash/views``, with a
folder for the block (``bimini_spu``) and one for the lane (``spu_lane``). The
final revision keeps the outline, the pins and the pin order of the base. Its
top starts from the base top's routed database, and the ECO stage repairs it
on the final lane's views and routes it again, so its top differs from the
base top only by the repair's buffers and sizes and by its wires.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The block with both levels' layout, lanes included.
   * - LEF
     - Abstract with outline, pins and routing blockages up to M7.
   * - Liberty
     - Timing model at the slow, typical and fast corners.
   * - Verilog netlist
     - Final netlist with scan inserted.
   * - SPEF
     - Extracted parasitics of each level.
   * - SDC
     - Constraints for the functional mode (``func``) and scan shift
       (``shift``), written on the final layout with every budget resolved.

Every port budget in the SDC counts from the mean clock arrival at the level's
registers. The SDC gives that point as a register pin: each
``set_input_delay`` and ``set_output_delay`` names its clock and, with
``-reference_pin``, the clock pin of the register whose clock arrival lies
nearest the mean at every corner, so your timer adds that pin's latency to the
budget. The pin is chosen anew for each layout. Each file is self-contained
and loads in any SDC reader, and ``make views`` checks this by reading it back
in a plain ``sta`` session.

The block's Liberty views are written in the functional mode, which holds
``scan_en`` at 0, so they carry no setup or hold arc on ``scan_en``. Time your
scan enable into the block against the shift mode's budget in the SDC (section
Scan); inside the block, sign-off times it from the pin to every SE pin and
clock gate of both levels.

The register file macros inside the lanes have a typical Liberty view only,
which the flow derates by 10% at every corner. Timing in the Liberty view of the
block therefore rests in part on an estimate of the macro's slow and fast
delays.

Lane views against flat timing
------------------------------

The top times its eight lanes through the lane's Liberty views, one for each
corner. Each view is written from the routed lane with its extracted
parasitics and its propagated clock tree. Its setup and hold arcs carry the
lane's own 5% OCV and are tables over the slew at the lane's clock pin and at
the data pin, because the top derates a view's clock-to-output arcs but never
its setup and hold arcs. Its clock-to-output arcs are tables over the clock
pin's slew and the load. A Liberty arc holds one delay, so the slow view
carries the late clock-to-output delay, for setup, and the typical and fast
views carry the early one, for hold.

The views are written in the functional mode, which holds ``scan_en`` at 0, so
the lane's ``scan_en`` pin gets its arcs from a measurement of its own
(``flow/spu_lane/abstract.tcl``): with ``scan_en`` free, a setup and a hold arc
against ``clk`` for the SE pins and clock gates that ``clk`` clocks, and a pair
against ``ring_clk`` for those of the ring node, each with the lane's OCV and
over the same slews. The top's sign-off thus times its ``scan_en`` tree in the
shift mode up to each lane's pin, and the lane's sign-off times the rest from
that pin. At SS on the lane of the whole run of commit 8a06b22 the arcs at 5
ps of slew are 1,158.0 ps of setup and 202.6 ps of hold against ``clk``, and
659.3 ps of setup and -454.7 ps of hold against ``ring_clk``, for a rising
``scan_en``.

The table compares the top timed on these views with flat timing of both
netlists at the worst lane pins. Both sessions read the top and lane of the
whole run of commit 4037c1c (``runs/top_thirteenth_pass.rst``), and the figures
are the worst slacks of a lane's input or output pins in ps. A positive
difference means that the views read better than flat timing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 15 15

   * - Lane pins
     - Check
     - Flat
     - Lane views
     - Difference
   * - ``u_lane6`` inputs
     - setup, SS
     - +0.8
     - +4.0
     - +3.2
   * - ``u_lane7`` outputs
     - setup, SS
     - +7.6
     - +6.9
     - -0.7
   * - ``u_lane6`` inputs
     - hold, FF
     - -17.1
     - -17.6
     - -0.5
   * - ``u_lane0`` inputs
     - hold, FF
     - -7.2
     - +0.3
     - +7.5

Over all 32 pin groups (eight lanes, inputs and outputs, setup at SS and hold
at FF) the views read between 1.4 ps worse and 8.1 ps better than flat
timing. Setup agrees within 3.2 ps everywhere. The larger hold figures are on
the inputs of lanes 0, 1 and 2 (7.5 to 8.1 ps), whose cause was not traced in
this run. On the eighth pass such figures were on lane inputs driven straight
from ``scan_in``, whose input delay counts from a mean clock arrival that
differs between the two sessions.

Keep these limits in mind when you time the top on the views:

- Hold at SS against a lane output reads about 21 ps better on the views than
  in flat timing, and setup at FF about 10 ps better, because of the single
  delay per arc. Flat timing gives the figure there.
- Each view is written in the functional mode. In scan shift it reads hold up
  to 73 ps worse than flat timing at the lane inputs.
- The lane's clock pin is a lumped capacitance of 9.4 fF (SS), so the top's
  clock driver reads about 3 ps slow into it. Setup at the lane inputs reads up
  to 3.2 ps better than in flat timing.
