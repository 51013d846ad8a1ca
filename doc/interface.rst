Blenheim-DXB interface
======================

Blenheim-DXB takes sixteen carriers on one AXI4-Stream and sends sixteen composite remote signals on a second one. Everything that a user sees is on these two streams, the test pins, and the configuration packets carried in the control bytes of the input stream. This document gives the port behaviour, the packet and status formats, the fixed latency, and the outcome wherever two requests meet on one address or resource. It is written so that a testbench can be built from it alone. The reasons behind the numbers are in the Blenheim-DXB specification.

Ports of dxb
------------

All functional ports are synchronous to ``clk_core`` and sampled or driven on its rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Functional clock, 1.0625 GHz (941.176 ps); 1.2 GHz (833.333 ps) in speed grade 2
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous assertion
   * - ``s_axis_car_tvalid``
     - in
     - 1
     - Carrier beat valid. There is no ``tready``: a beat is taken whenever ``tvalid`` is high
   * - ``s_axis_car_tdata``
     - in
     - 72
     - Carrier beat (see Input beat)
   * - ``s_axis_car_tlast``
     - in
     - 1
     - Last beat of a frame
   * - ``m_axis_cmp_tvalid``
     - out
     - 1
     - Composite beat valid. The receiver has no ``tready``
   * - ``m_axis_cmp_tdata``
     - out
     - 72
     - Composite beat (see Output beat)
   * - ``m_axis_cmp_tlast``
     - out
     - 1
     - Last beat of a composite frame
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz, asynchronous to ``clk_core``
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` for every register and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs
   * - ``bist_en``
     - in
     - 1
     - Runs the memory BIST while high
   * - ``bist_done``
     - out
     - 1
     - Memory BIST finished
   * - ``bist_fail``
     - out
     - 1
     - Memory BIST found a fault

In functional operation ``test_mode``, ``scan_en`` and ``bist_en`` are held low.

Input beat
----------

A frame is eight beats. Beat ``k`` (0 to 7) carries carriers ``2k`` and ``2k+1`` and control byte ``k``. Samples are two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - I of carrier ``2k``
   * - ``[31:16]``
     - Q of carrier ``2k``
   * - ``[47:32]``
     - I of carrier ``2k+1``
   * - ``[63:48]``
     - Q of carrier ``2k+1``
   * - ``[71:64]``
     - Control byte ``k``

Beats are counted as they arrive. A cycle with ``tvalid`` low may fall anywhere, between frames or inside one, and is ignored. A frame is good when its eighth beat carries ``tlast``. Two cases are framing errors, each counted once:

* ``tlast`` on any of the first seven beats (beat 0 to 6) of a frame. The beats so far are dropped and the next beat starts a new frame.
* No ``tlast`` on the eighth beat. The eight beats are dropped, and so is every further beat up to and including the next beat with ``tlast``. The beat after that starts a new frame.

Only good frames are processed. They are numbered from 0, the first good frame after reset, and this number ``n`` is the frame number used below.

Output beat
-----------

Output frame ``n`` is made from input frame ``n``. Beat ``k`` carries the composite samples of remotes ``2k`` and ``2k+1`` and status byte ``k``, in the same layout as the input beat (remote ``2k`` in ``[31:0]``, remote ``2k+1`` in ``[63:32]``, I in the lower half of each, status byte in ``[71:64]``). The eight beats of a frame are sent in eight consecutive cycles, with ``tlast`` on beat 7. ``tvalid`` is low in every other cycle. ``tdata`` and ``tlast`` are zero whenever ``tvalid`` is low.

Latency
-------

If the last beat of good input frame ``n`` is sampled at rising edge ``e``, beat 0 of output frame ``n`` is sampled by the receiver at edge ``e + 40`` and beat 7 at edge ``e + 47``. The latency L = 40 cycles holds for every frame, every route and every remote, whatever idle cycles or dropped frames came before. With contiguous beats the worst latency from a carrier beat to the composite beat that carries it is L + 14 = 54 cycles. Good frames are at least eight cycles apart, so output frames never overlap.

Configuration packets
---------------------

The eight control bytes of a good frame form one 64-bit packet ``P``, byte ``k`` being ``P[8k+7:8k]``. Packets of dropped frames are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - Opcode. 0 no operation, 1 route-table write, 2 delay write, 3 page swap, 4 mute write, 5 lock write, 6 to 15 reserved
   * - ``[5:4]``
     - Route-table write: slice (0 to 3). Delay write: bits ``[7:4]`` are the remote (0 to 15)
   * - ``[7:6]``
     - Route-table write: memory (0 to 2)
   * - ``[11:8]``
     - Route-table write: word (0 to 15)
   * - ``[57:12]``
     - Data. Route-table write: the 46-bit memory word. Delay write: ``[19:12]`` is the delay in samples (0 to 255), the rest is ignored. Mute write: ``[27:12]`` is the mute mask, bit ``12 + k`` for remote ``k``, the rest is ignored. Lock write: ``[12]`` is 1 to lock and 0 to unlock, the rest is ignored
   * - ``[63:58]``
     - Check

The check is the exclusive OR of the ten 6-bit groups ``P[5:0]``, ``P[11:6]``, ... ``P[53:48]`` and ``{2'b00, P[57:54]}``. A packet with opcode 0 is ignored without a check. Any other packet is checked and then either accepted or rejected. The first rule that applies gives the reject reason:

.. list-table::
   :header-rows: 1

   * - Reason
     - Rule
   * - 1
     - The check does not match
   * - 2
     - The opcode is reserved (6 to 15)
   * - 5
     - A swap is pending (see Page swap)
   * - 3
     - Route-table write to memory 3
   * - 4
     - Route-table write with a fine delay above 24 (memory 0: data bits ``[11:7]``; memory 1: data bits ``[34:30]``)
   * - 6
     - Route-table write, delay write or page swap while the configuration is locked (see Configuration lock)

A rejected packet changes nothing but the status.

Route table
-----------

Each slice has a route table of 32 words of 138 bits, held as three memories of 46 bits (memory 0 is word bits ``[45:0]``, memory 1 ``[91:46]``, memory 2 ``[137:92]``). Words 0 to 15 are page 0 and words 16 to 31 page 1. One page is active and the other is the shadow. A route-table write in packet form names the word 0 to 15 and always goes to the shadow page as it stands when the packet's frame is processed. A word holds two route entries, entry 0 in bits ``[68:0]`` and entry 1 in bits ``[137:69]``.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - ``[0]``
     - Enable
   * - ``[4:1]``
     - Carrier (0 to 15)
   * - ``[6:5]``
     - Remote within the slice (0 to 3)
   * - ``[11:7]``
     - Fine delay in samples (0 to 24)
   * - ``[36:12]``
     - NCO frequency word, unsigned, 25 bits
   * - ``[52:37]``
     - Gain I, signed, 2.14 format (0x4000 is unity)
   * - ``[68:53]``
     - Gain Q, signed, 2.14 format

The slice's parameter LANES (1 or 2) sets how entries map to routes. Each lane has seven routes, 0 to 6.

* LANES = 1: route ``r`` is entry ``r mod 2`` of word ``r div 2``. Entry 1 of word 3 and words 4 to 15 are unused.
* LANES = 2: route ``r`` of lane ``l`` is entry ``l`` of word ``r``. Words 7 to 15 are unused. Lane ``l`` serves remotes ``2l`` and ``2l+1`` of the slice only, so its remote is ``2l + remote[0]`` and bit 1 of the entry's remote field is ignored.

Remote ``b`` of slice ``s`` is composite remote ``4s + b``. This build has LANES = 2.

Delay settings
--------------

Each of the sixteen remotes has a delay of 0 to 255 samples, with an active and a shadow copy. A delay write sets the shadow copy.

Page swap
---------

A swap packet accepted in frame ``n`` takes effect at frame ``F = max(n + 1, G + 32)``, where ``G`` is the frame at which the previous swap took effect (no bound after reset). At frame ``F`` the route-table pages change roles, the delay copies change roles, and every route's NCO phase restarts from zero. The routes of frame ``F`` and later use the new page, and output frame ``F`` and later use the new delays. Because the roles change, the new shadow holds the settings that were active before ``F``.

When ``F > n + 1`` the swap is pending in frames ``n + 1`` to ``F - 1``, and every packet of those frames other than opcode 0 is rejected, with reason 5 unless reason 1 or 2 applies first. This holds back later writes so that the page goes live exactly as it stood when its swap was requested. The packet of frame ``F`` itself is processed normally and a write there goes to the new shadow page.

Remote mute
-----------

A head-end can silence the downlink of one remote, for example a remote in maintenance or one whose link is down, without touching its routes, its delay or any other remote, and without a page swap.

The mute mask holds one bit for each remote, bit ``k`` for remote ``k``, and a set bit mutes the remote. There is one copy of the mask. It is not part of a page, and a swap neither switches nor restores it. A mute write replaces the whole mask with ``P[27:12]``. Bits ``[11:4]`` and ``[57:28]`` of its packet are ignored. A mute write accepted in frame ``n`` applies from output frame ``n + 1``. Output frames up to ``n`` are sent with the mask as it stood before, and output frames ``n + 1`` and later with the new one.

In an output frame whose mask mutes remote ``b``, the 32 bits of remote ``b`` (I and Q) are zero. The other remote of the beat, the status byte, ``tvalid``, ``tlast`` and the latency are unchanged. Status bytes 6 and 7 give the mask that the output frame uses.

The mask acts on the output alone. The routes, NCO phases, accumulator slots and delay memory of a muted remote run on as if it were not muted, so an unmuted remote sends ``z(n)`` from its first unmuted output frame, including samples computed while it was muted.

After reset the mask is zero.

Configuration lock
------------------

The packet check is an exclusive OR of 6-bit groups, so a corrupted control stream passes it about once in 64 packets, and a corrupted packet that passes can rewrite a route or a delay or swap the pages. A head-end therefore locks its configuration once it is set up, and unlocks it for maintenance.

Opcode 5 is the lock write. ``P[12]`` set locks the configuration and ``P[12]`` clear unlocks it. Bits ``[11:4]`` and ``[57:13]`` are ignored. A lock write is checked (reason 1) and rejected with reason 5 while a swap is pending, like every other packet. Otherwise it is accepted, whether the configuration is locked or not. A lock write accepted in frame ``n`` applies to the packets of frame ``n + 1`` and later.

While the configuration is locked, route-table writes, delay writes and swap packets are rejected with reason 6, which comes last in the order of reasons. A route-table write to memory 3 is therefore still rejected with reason 3. Mute writes and lock writes are accepted as usual. Muting a remote whose link is down is an operating action, so it must not wait for maintenance.

The lock is not part of a page, and a swap leaves it as it is. After reset the configuration is unlocked. Scan and the memory BIST must be followed by a reset, so the configuration is unlocked once that reset is done. No status bit shows the lock. The controller sees it only through the accepted flag and the reject reason of its own packets.

Signal processing
-----------------

For route ``r`` in frame ``n`` with an enabled entry (carrier ``c``, remote ``b``, fine delay ``d``, frequency ``f``, gains ``gI``, ``gQ``):

* Phase ``φ = ((n - S) · f) mod 2^25``, where ``S`` is the later of frame 0 and the last swap frame. The phase advances whether or not the route is enabled.
* Phasor from the top ten phase bits: quadrant ``q = φ[24:23]`` and index ``i = φ[22:15]``, with the quarter-wave table ``T[i] = round(32767 · sin(π/2 · (i + 0.5) / 256))`` (round half away from zero).

  ======  ================  ================
  ``q``   cos               sin
  ======  ================  ================
  0       ``T[255-i]``      ``T[i]``
  1       ``-T[i]``         ``T[255-i]``
  2       ``-T[255-i]``     ``-T[i]``
  3       ``T[i]``          ``-T[255-i]``
  ======  ================  ================

* Mixer, with ``x`` carrier ``c`` of frame ``n`` and ``>>>`` an arithmetic shift: ``mI = (xI·cos - xQ·sin) >>> 15`` and ``mQ = (xI·sin + xQ·cos) >>> 15`` (17-bit results).
* Gain, rounded half up: ``pI = (mI·gI - mQ·gQ + 2^13) >>> 14`` and ``pQ = (mI·gQ + mQ·gI + 2^13) >>> 14`` (19-bit results, at most 262,136 in magnitude).
* The product is added, modulo 2^23 for I and Q alike, into the remote's accumulator slot ``(n + d) mod 32``.

After every route of frame ``n`` is added, slot ``n mod 32`` of each remote is drained and cleared. Route order within a frame does not change the result. The drained sum ``A`` gives the remote's sample ``y(n) = sat16(A)``, clamped to -32768 to 32767, for I and Q alike. Composite sample ``z(n)`` of a remote with active delay ``D`` at frame ``n`` is ``y(n - D)``, or zero when ``n - D < 0``. A muted remote sends zero in its place (see Remote mute).

Status bytes
------------

Output frame ``n`` carries status byte ``k`` in beat ``k``. Counters start at zero after reset and wrap at 256.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Frame number ``n mod 256``
   * - 1
     - Bit 0 the page active for frame ``n``. Bit 1 set when a swap is pending for frame ``n + 1``. Bit 2 set when the packet of frame ``n`` was accepted. Bit 3 set when it was rejected. Bits ``[7:4]`` the reject reason, else 0
   * - 2
     - Packets accepted, frame ``n`` included
   * - 3
     - Packets rejected, frame ``n`` included
   * - 4
     - Framing errors detected before the last beat of frame ``n``
   * - 5
     - When a swap is pending for frame ``n + 1``, the number of frames from ``n + 1`` that will still reject packets (``F - n - 1``), else 0
   * - 6
     - Mute mask of output frame ``n`` for remotes 0 to 7, bit ``k`` for remote ``k``
   * - 7
     - Mute mask of output frame ``n`` for remotes 8 to 15, bit ``k`` for remote ``8 + k``

Reset
-----

``rst_n`` low resets the whole design at once. It must stay low for at least 4 rising edges of ``clk_core``. The design has one functional clock, so there is no partial reset and no crossing between clocks to clear. A reset must come before any use after power-up, the memory BIST included.

The reset reaches the registers through a synchronizer and a registered tree. The output registers are reset at the third rising edge with ``rst_n`` low, so the receiver sees ``m_axis_cmp_tvalid``, ``bist_done`` and ``bist_fail`` low from the fourth such edge until the clear sequence ends. What it sees at the first three edges is not specified. A frame in flight when ``rst_n`` falls is lost, and so are output frames not yet sent, and beats are ignored until the clear ends. After ``rst_n`` rises, counting edge 1 as the first rising edge of ``clk_core`` at which ``rst_n`` is high, a clear sequence writes zero to every delay memory word, every accumulator slot and every route-table word of both pages. The first beat taken is the one sampled at edge 260. Beats sampled at edges 1 to 259 are ignored. After reset page 0 is active, every route is disabled, both delay copies are zero, no remote is muted, the configuration is unlocked, and counters and frame numbers start from zero.

Memory BIST
-----------

With ``rst_n`` high, ``test_mode`` and ``scan_en`` low, raising ``bist_en`` runs a March C- test on each of the 36 memories. Functional operation stops: beats are ignored, and ``m_axis_cmp_tvalid`` is low from edge ``b + 1``, so an output frame in flight is cut there without ``tlast`` and is lost. If ``b`` is the first rising edge that samples ``bist_en`` high, ``bist_done`` is first sampled high at edge ``b + 2563`` and stays high while ``bist_en`` stays high. ``bist_en`` is taken from edge 5 after ``rst_n`` rises, and a ``bist_en`` that is high earlier counts as ``b`` = 5. If ``f`` is the first edge that samples ``bist_en`` low, ``bist_done`` is first sampled low at edge ``f + 2``. A test that ``bist_en`` leaves, even for one edge, starts again from its beginning. ``bist_fail`` is valid while ``bist_done`` is high and low otherwise. It is high when any memory read a wrong value, and a memory's fault stays recorded until the next reset. The test overwrites every memory, so a reset must follow before functional use.

Scan
----

With ``test_mode`` high every register is clocked by ``scan_clk``. While ``scan_clk`` is held low no register or memory changes, so every output holds. A reset must follow scan before functional use. That reset holds ``rst_n`` low for at least 4 edges of ``clk_core`` with ``test_mode`` low. Chain ``4s + c`` runs through chain ``c`` of slice ``s`` for ``s`` of 0 to 3 and ``c`` of 0 to 3, and chains 16 to 19 hold the top's own registers. Chain lengths and their inversions are listed with the final netlist.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two routes of one frame on one remote and slot, in consecutive cycles
     - Both products are added. The second route reads the first one's sum through the forward path
   * - A route of frame ``n`` with fine delay 0 and the drain of slot ``n``
     - The drained sum includes the route, including the last route of the frame
   * - A route and the clear of the drained slot
     - Never on one slot, since that would need a fine delay of 31. The slot starts from zero for frame ``n + 32``
   * - Routes on one slot from two pages after a swap that shortens a fine delay
     - Both pages' products are added. At most 14 contributions meet and the 23-bit sum cannot wrap
   * - A route-table write and the route reads of the same slice
     - Writes go to the shadow page, so routes never see them before the next swap. The order inside the slice is free
   * - A route-table or delay write and a swap in the same frame
     - One packet per frame, so they cannot meet. A write in frame ``F`` goes to the new shadow page
   * - Any packet while a swap is pending
     - Rejected, with reason 5 unless reason 1 or 2 applies first
   * - A swap packet while a swap is pending
     - Rejected with reason 5, and the pending swap keeps its frame
   * - A mute write and a swap in the same frame
     - One packet per frame, so they cannot meet
   * - A mute write while a swap is pending
     - Rejected with reason 5, and the mask is unchanged
   * - Mute writes in consecutive frames ``n`` and ``n + 1``
     - Each applies from its own next output frame. Output frame ``n + 1`` uses the first mask and output frame ``n + 2`` the second
   * - A mute write and a swap in different frames
     - The mask is not switched by a swap. A mute write accepted before frame ``F``, in it or after it applies from its own next output frame, and the mask stays through every later swap
   * - A mute write and a delay write
     - They share nothing. A mute write changes no delay copy, and a delay write leaves the mask as it is
   * - A lock write while a swap is pending
     - Rejected with reason 5, and the lock is unchanged. A swap packet is rejected with reason 6 while locked, so a pending swap was always requested before the lock
   * - A swap packet while locked
     - Rejected with reason 6, and no swap becomes pending
   * - Lock writes in consecutive frames ``n`` and ``n + 1``
     - Both are accepted. The packet of frame ``n + 1`` is decided with the lock that frame ``n`` wrote, and the packets of frame ``n + 2`` and later with the lock that frame ``n + 1`` wrote
   * - A lock write and a mute write
     - They share nothing. A mute write is accepted while locked and leaves the lock as it is, and a lock write leaves the mask as it is
   * - A reset while locked
     - The configuration is unlocked, and the first packet after the clear is decided unlocked. This holds for the reset that follows scan or the memory BIST too
   * - The delay memory's write and two reads of one frame
     - The write comes first, so a delay of 0 returns the sample of the same frame
   * - A beat during reset or the clear sequence
     - Ignored
   * - A beat at edge 260 after the reset
     - Taken as beat 0 of a frame

Differences of dxb_lr
---------------------

``dxb_lr`` is the long-reach derivative of grade 1, whose remotes have a delay of 0 to 1023 samples. It has exactly the ports of ``dxb``, with the same names, widths, directions and order, and only the module name differs. Everything that this document states holds for ``dxb_lr`` cycle for cycle, except for the rows below.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dxb`` and ``dxb_g2``
     - ``dxb_lr``
   * - Delay write (opcode 2)
     - ``P[19:12]`` is the delay, 0 to 255 samples, and ``P[21:20]`` is ignored
     - ``P[21:12]`` is the delay, 0 to 1023 samples
   * - Delay settings, active and shadow
     - 0 to 255 samples
     - 0 to 1023 samples
   * - Memory BIST, edge at which ``bist_done`` is first sampled high
     - ``b + 2563``
     - ``b + 20483``

In a delay write the remote is in ``P[7:4]`` as before, and the rest of the data, ``P[57:22]``, is ignored. A delay write with ``P[21:20]`` set, for example by filler bits, therefore sets a delay 256, 512 or 768 samples longer on ``dxb_lr`` than on ``dxb``. The mute write is unchanged, with its mask in ``P[27:12]``.

The memory test covers the top's eight delay memories over 2,048 words, so ``bist_done`` is first sampled high at edge ``b + 20483`` (10 x 2,048 + 3), where ``b`` is the first rising edge that samples ``bist_en`` high. ``bist_en`` is taken from edge 5 after ``rst_n`` rises, and a ``bist_en`` that is high earlier counts as ``b`` = 5. ``bist_done`` is first sampled low at edge ``f + 2``, and a reset must follow the test, as for ``dxb``.

``dxb_lr`` does not clear its delay memories after reset. A frame counter gives the same outputs instead. ``z(n)`` is zero while ``n < D``, the first beat taken after reset is the one sampled at edge 260, and both delay copies are zero after reset. Each delay memory takes two writes and two reads a frame. Both writes come first, so a delay of 0 returns the sample of the same frame.

Revisions
---------

Revision 1.1 adds remote mute to ``dxb``. The slice does not change.

* Opcode 4 is the mute write, and the reserved opcodes are 5 to 15 (reject reason 2). The check (reason 1), reason 5 and the rule of one packet a frame apply to it as to every other opcode.
* The Remote mute section is new. The mask has one copy outside the pages, and a write accepted in frame ``n`` applies from output frame ``n + 1``.
* Status bytes 6 and 7, zero in the base revision, carry the mask of the output frame.
* The mask is zero after reset. Memory BIST and scan behave as before, and the mask registers stand in chains 16 to 19 with the top's other registers.
* Where requests meet has rows for the mute write.

A head-end needs to silence one remote without a swap, since a swap brings every write made to the shadow page since the last one and restarts every NCO phase. As first proposed, the mask was written to a shadow copy that went live at the next swap. Muting one remote then forced a swap, and the next swap for any reason unmuted it, so the mask was taken out of the pages (Blenheim-DXB design review, row 3.1).

Revision 1.2 adds spare cells and decap and changes nothing that this document describes.

Revision 1.3 adds a configuration lock to the decoder of ``dxb``. The packet check lets about one corrupted packet in 64 through, and such a packet can rewrite a live configuration, so a head-end locks the configuration once it is set up. The slice does not change.

* Opcode 5 is the lock write, and the reserved opcodes are 6 to 15 (reject reason 2). The check (reason 1) and reason 5 apply to it as to every other opcode, and it is accepted while locked.
* Reason 6, the last in the order, rejects route-table writes, delay writes and swap packets while the configuration is locked. Mute writes are still accepted.
* The Configuration lock section is new. The lock is outside the pages, it is cleared by reset, and a lock write accepted in frame ``n`` applies from the packet of frame ``n + 1``. There is no status bit for it.
* Where requests meet has rows for the lock write.
* Release 1.1's integration notes offered opcode 5 for probing the reject path with a reserved opcode. It is no longer reserved, so probes use opcodes 6 to 15.

Revision 1.4 swaps standard cells of both levels to higher thresholds to save leakage and changes nothing that this document describes.

Revision 1.5 adds second feeds to supply rails of the top that were fed from one end, in supply metal alone, and changes nothing that this document describes.

Revision 2.0 adds speed grade 2, in which ``clk_core`` runs at 1.2 GHz. Everything that this document states in cycles holds for it unchanged. The stream has no backpressure, so at grade 2 each carrier may run at up to 149.985 MS/s, and a source at 150.000 MS/s must be locked to the reference of ``clk_core`` (Blenheim-DXB specification, Speed grade 2). Release 2.0 delivers grade 2 as its own hard macro under the same module and pin names, with the same pins in the same order, so a chip takes one grade or the other without a change at its ports. Grade 1 stays release 1.5. Nothing else in this document changes.

Revision 3.0 adds ``dxb_lr``, the long-reach derivative of grade 1 (Differences of dxb_lr). Its delay field is ``P[21:12]``, its delays run to 1023 samples, and its ``bist_done`` is first sampled high at edge ``b + 20483``. Everything else in this document holds for it, and nothing changes for ``dxb`` and ``dxb_g2``. As first proposed, the derivative cleared its delay memories after reset and was said to work with a grade 1 controller unchanged. The clear would have moved the first beat taken from edge 260 to about edge 2,052, so the memories are not cleared and a frame counter keeps ``z(n)`` at zero while ``n < D`` (Blenheim-DXB design review, row 10.1). A controller that sets ``P[21:20]`` in a delay write, or that times the memory test out before edge ``b + 20483``, must change for ``dxb_lr``.

Revision 3.0 is final with release 3.0, which lays out ``dxb_lr`` to the release margins and hands off its views. Its closure changes nothing that this document describes: the function, the ports, their order and the edges above are those of the first pass, cycle for cycle (run r39 and the release run r40 pass the same bench on the final netlist).
