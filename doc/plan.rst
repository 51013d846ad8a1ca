Blenheim-DXB specification
==========================

Blenheim-DXB is the downlink distribution crossbar of a digital DAS head-end. Sixteen carriers arrive on one 72-bit AXI4-Stream. For each of sixteen remotes the block builds one composite signal from up to 28 routes, each route taking one carrier, shifting it in frequency with its own NCO, scaling it by a complex gain and adding it at a fine delay of up to 24 samples. A per-remote delay of up to 255 samples follows, and the sixteen composites leave on a second 72-bit stream. A head-end holds two of these blocks, one per 16 remotes.

The block runs on one functional clock, ``clk_core`` at 1.0625 GHz (941.176 ps), in ASAP7. It is built as two levels: four copies of the hardened slice ``dxb_slice`` under the top ``dxb``. A second speed grade runs the same design at 1.2 GHz (Speed grade 2). What is seen at the ports is specified in the Blenheim-DXB interface document, which this specification does not repeat.

Frames and rates
----------------

A frame is eight beats, beat ``k`` carrying carriers ``2k`` and ``2k+1``. At 132.8 MS/s per carrier a frame needs 8 x 132.8 = 1062.4 M beats per second, against 1062.5 MHz of clock, so the stream has about one idle cycle in every 10,625. Idle cycles only stretch a frame. Every unit works frame-locked: all work for frame ``n`` happens at fixed offsets from the cycle after its last beat, never from a later frame's beats, and good frames are at least eight cycles apart. A frame whose ``tlast`` is not on its eighth beat is dropped and counted.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
   * - dxb
     - ingress
     - Port register for ``s_axis_car_*``, beat counter, framing check, beat acceptance after the clear
   * - dxb
     - configuration decoder
     - Packet assembly from the control bytes, check, swap timing, route-table, delay and mute writes, configuration lock, status counters
   * - dxb
     - broadcast
     - Beat pipeline to the four slices, one register copy for each slice
   * - dxb
     - rounding
     - Saturation of each drained 23-bit sum to 16 bits
   * - dxb
     - delay
     - Eight single-port 256 x 64 memories (two remotes a word), pointers, active and shadow delays
   * - dxb
     - egress
     - Composite frame register, status bytes, mute mask, port register for ``m_axis_cmp_*``
   * - dxb
     - test
     - Clock mux, reset synchronizer and reset tree, memory BIST for the eight delay memories, scan pass-through
   * - dxb_slice
     - frame buffer
     - Assembles the eight beats into a 512-bit frame and holds the active frame while the next one arrives
   * - dxb_slice
     - route table
     - Three single-port 32 x 46 memories, active and shadow pages, configuration writes in free cycles
   * - dxb_slice
     - lane (LANES copies)
     - 16-way carrier select, NCO with sine and cosine table, complex mixer, complex gain
   * - dxb_slice
     - accumulator
     - Lane-to-bank select, four 1R1W 32 x 46 banks (one per remote), one-cycle read-modify-write with same-slot forward, drain and clear
   * - dxb_slice
     - test
     - Memory BIST for the seven slice memories, scan ports

The 36 macros are 4 x (3 + 4) in the slices and 8 in the top. The kit's views are fakeram_32x46 (route table), fakeregfile_32x46 (banks) and fakeram_256x64 (delay). Each memory stands behind an RTL wrapper that also holds its BIST multiplexer. The kit's behavioural models of these memories OR new data into the old word or have the wrong ports, so the project has its own model of each. Clock gates, the clock mux and the reset synchronizer also stand behind wrappers.

Sizing and LANES
~~~~~~~~~~~~~~~~

LANES, the number of lanes per slice, is 1 or 2. Each lane takes seven routes a frame, so the throughput is 4 x 7 x LANES route-samples per composite sample, 28 or 56, and both meet the requirement of 28. LANES is set to the value whose first synthesis comes nearest the slice's estimate of 26,000 cells. The first synthesis with the project's script, at the slow corner with all three threshold flavours offered, gave 11,839 cells with LANES = 1 and 20,128 with LANES = 2 (run r01 in runs/), so this build has LANES = 2 and a throughput of 56 route-samples per composite sample. The top's own logic came to 6,560 cells against its estimate of 14,000, because its datapath is narrow apart from the memories. The planned sizes are corrected to these counts.

Route processing in a slice
---------------------------

Word and entry layouts are in the interface document. A table word of 138 bits holds two 69-bit entries, one read of the three memories at one address. With LANES = 2 each word read serves both lanes in one cycle, seven reads a frame. With LANES = 1 a word serves two consecutive routes, four reads a frame. Either way at least one cycle of every frame is free of route reads, and a configuration write waits in a register for the first free cycle. The write's page is fixed when it arrives at the slice, so a swap that follows cannot redirect it.

Per route the lane pipeline is: table read, entry register, two-stage carrier select (16 to 4, then 4 to 1), NCO phase and sine/cosine table (in parallel with the select), complex mixer, complex gain, then the bank read and the accumulate. Each 16 x 16 multiplier is split over two register stages. The NCO phase of each route is a 25-bit register per route position, loaded with the sum of phase and frequency after each frame and set to zero on the swap frame.

Scaling
~~~~~~~

The carrier is 16 bits and the phasor ``T`` at most 32767, so the mixer sum ``xI·cos - xQ·sin`` is at most 2 x 32768 x 32767 in magnitude and the shift by 15 leaves 17 bits (at most 65,534). The gain is 2.14, so the gain sum is at most 2 x 65,534 x 32,768 and the rounded shift by 14 leaves at most 262,136, a 19-bit product. A slot collects at most seven products a frame from one page (seven routes per lane, and a remote is served by one lane), and after a swap that shortens a fine delay at most fourteen from two pages. 14 x 262,136 = 3,669,904 is below 2^22 = 4,194,304, so the 23-bit sum never wraps and the accumulate loop needs no saturation. A route at full scale and unity gain (0x4000) leaves its carrier's amplitude unchanged, so after saturation to 16 bits one such route reaches full scale and larger sums saturate.

Accumulate step
~~~~~~~~~~~~~~~

Let edge ``R`` be the edge at which route 0 of frame ``n`` reads its bank. Route ``r`` reads at ``R + r`` and writes at ``R + r + 1``, into slot ``(n + d) mod 32`` of its remote's bank. In the cycle after the read the registered bank data passes the lane-to-bank select and the forward multiplexer, is added to the product, and goes straight to the bank's write data and to the forward register. A write at edge ``k`` and a read of the same slot at edge ``k`` return the old data, so the forward register, tagged with bank and slot, supplies the sum for exactly one cycle. At ``R + 7``, a cycle free of route reads, all four banks read slot ``n mod 32`` for the drain, and the forward register supplies route 6's sum when route 6 wrote that slot at the same edge. The bank's single write port is taken by route 6 at ``R + 7``, so the drained slot is written to zero at ``R + 8``. No route reads it then, since that would need a fine delay of 31, and the next frame's first write comes at ``R + 9`` at the earliest.

Swaps are at least 32 frames apart. A swap that shortens a fine delay leaves slots ahead of the drain holding sums from the old page, and the new page adds to them. With swaps 32 frames apart no slot holds sums from more than two pages. Fine delays above 24 are rejected by the decoder, since 25 to 31 would reach slots being drained or cleared.

Slice interface timing
~~~~~~~~~~~~~~~~~~~~~~

Edge 0 below is the edge at which the slice's port registers take the beat with ``car_index`` 7 of a good frame.

.. list-table::
   :header-rows: 1

   * - Signals
     - Behaviour
   * - ``car_valid``, ``car_index``, ``car_beat``
     - Each taken input beat is forwarded once with its index 0 to 7 and ``tdata[63:0]``. Index 7 is sent only for a good frame, and it commits the frame. Beats of a dropped frame are overwritten by the next frame
   * - ``car_swap``
     - Valid with index 7. High when this frame is a swap frame: its routes use the other page and restart their NCO phases
   * - ``cfg_valid``, ``cfg_mem``, ``cfg_addr``, ``cfg_data``
     - One cycle, at most once per frame, to the addressed slice only. Writes word ``cfg_addr`` of memory ``cfg_mem`` in the page that is shadow when the write reaches the port register. The top sends the write of frame ``n``'s packet so that it reaches the port register at one of edges 1 to 6 after frame ``n``'s commit
   * - ``drn_valid``, ``drn_pair``, ``drn_data``
     - Two cycles a frame. The pair-0 word (remotes 0 and 1) is in the output register after edge 20, the pair-1 word (remotes 2 and 3) after edge 21. Each 46-bit half holds I in ``[22:0]`` and Q in ``[45:23]``, the lower half for the even remote
   * - ``rst_n``
     - Synchronous, registered at the port. The slice's clear runs for 32 cycles after its registered reset goes high, and the port register takes the first beat no earlier than the 33rd edge after the edge that registers the release
   * - ``bist_en``, ``bist_done``, ``bist_fail``
     - ``bist_en`` is not registered. In bist it is timed at the pin with half the period and the 129.4 ps that the top keeps for its port buffer and wire, 600.0 ps (546.1 ps at grade 2). Done and fail come from registers. ``bist_done`` is first sampled high at edge ``b + 323`` and first sampled low at edge ``f + 2``, with ``b`` and ``f`` as for the top

Top datapath
------------

Each slice drains two remotes a cycle in two cycles a frame. The top saturates them (rounding unit) and writes one 64-bit word into the slice's delay memory for that pair: memory ``k`` holds remotes ``2k`` and ``2k+1``, remote ``2k`` in the lower half. A delay memory is single-port and takes one write and two reads a frame, at fixed offsets: the write of frame ``n`` at address ``n mod 256``, then a read at ``(n - D) mod 256`` for each of its two remotes, where ``D`` is that remote's active delay. The write comes first, so a delay of 0 returns the current sample. Composite beat ``k`` carries the two reads of memory ``k``, which the egress unit sends with the status bytes from the decoder.

After reset a clear sequence writes zero to every delay word (256 cycles), and in its first 32 cycles every bank slot and every word of both route pages in each slice. Delay words beyond the newest frame then read as zero, which makes ``z(n) = 0`` for ``n < D`` exactly as the interface states. Without the clear a reset in mid-traffic would send old partial sums, and a random power-up table would send random routes. Beats are taken again from edge 260 after ``rst_n`` rises.

Latency
~~~~~~~

The fixed latency L is 40 cycles from the edge that takes the last beat to the edge at which the receiver takes the first composite beat. The slice contract fixes 20 of them, the ingress and broadcast take the frame to the slice port registers and the rest is rounding, the delay memory's write and reads, and the egress, which crosses the band to the east edge. Idle cycles never enter the schedule, since every unit counts from the last beat. L + 14 = 54 is below the limit of 64 cycles from carrier beat to composite beat.

Configuration decoder
---------------------

The decoder assembles the eight control bytes of each good frame into a packet, checks it and acts on it as the interface document states. It keeps the frame of the last swap, the pending swap's frame, the delay copies (sixteen 8-bit registers a copy) and the status counters. It sends each route-table write to one slice and each swap, with the frame that it applies to, to all four slices at once, so every slice swaps in the same frame.

Remote mute
~~~~~~~~~~~

The decoder does not hold the mute mask. It decides frame ``n``'s packet about four cycles after the frame's last beat, while output frames ``n - 4`` to ``n - 1`` are still to be sent (L = 40, frames 8 cycles apart). A mask stored at that point would reach those frames. The mute write therefore travels with frame ``n``'s record through the frame queue to the egress, as the delay writes do.

- A frame queue entry holds a mute write bit and the mask's high byte (packet bits ``[27:20]``). The low byte, bits ``[19:12]``, is the delay value field that the entry holds already. The two mute fields have a clock gate of their own with the entry's enable, so that the entry's gate keeps its release 1.0 load.
- The egress takes a record at the start of each output frame. It holds two 16-bit registers, both loaded as the record is taken. The first holds the mask after every write taken so far and loads the entry's mask when the record carries a mute write. The second holds the mask of the frame being sent and loads the first one's old value, so a write taken with frame ``n``'s record reaches output frame ``n + 1``.
- Each register has its own clock gate. The register of writes is enabled by a record with a mute write or by reset, and the register of the frame being sent by the status registers' enable, whose gate keeps its release 1.0 load.
- In the port register the half of a beat whose remote is muted is forced to zero, and the mask of the frame being sent gives status bytes 6 and 7.

Both registers reset to zero. The swap logic never touches them, so a swap neither switches nor restores the mask.

Configuration lock
~~~~~~~~~~~~~~~~~~

The packet check is a 6-bit exclusive OR, so about one corrupted packet in 64 passes it. The lock lets a head-end refuse configuration writes once the block is set up (Blenheim-DXB interface, Configuration lock).

- The decoder holds the lock in one register, which reset clears. It is not part of a page, and the swap logic never touches it.
- Reason 6 is the last rule of the decision. It takes the lock and an opcode of 1 to 3, a term formed apart from the check compare, which settles last.
- The decision registers hold a write flag for each of opcodes 1 to 4, so an accepted packet that sets none of them is a lock write. In the cycle after the decision the register takes ``P[12]`` from the decision registers' copy of the packet.
- The next frame's packet is decided at least eight cycles later, so a lock write applies from that frame on. Its own frame needs no rule, since the lock write is the frame's only packet.

Unlike the mute write, the lock acts on the decoder's decisions alone, so it needs no field in the frame queue and reaches no output frame. Scan and the memory BIST can leave the register in either state, and the reset that must follow them clears it.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Held by case analysis
   * - func
     - ``clk_core``, 941.176 ps
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 0
   * - shift
     - ``scan_clk``, 10 ns, asynchronous to ``clk_core``
     - ``test_mode`` = 1, ``bist_en`` = 0. ``scan_en`` is free and timed at 50% of ``scan_clk``
   * - bist
     - ``clk_core``, 941.176 ps
     - ``test_mode`` = 0, ``scan_en`` = 0. ``bist_en`` is free and timed at 50% of ``clk_core``

One clock mux at the top's root, selected by ``test_mode``, feeds every register and macro. The slice sees one clock port, ``clk``. SDC clock names are ``clk_core`` and ``scan_clk`` at both levels. ``rst_n`` is asynchronous at the top pin. A two-flop synchronizer (asynchronous assertion, synchronous release, bypassed by ``test_mode``) drives a registered reset tree, and every other register has a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The reset tree is two registers deep to the slices' port registers, and a reset of 4 cycles reaches every register with at least one edge to spare. The minimum reset length is therefore 4 cycles of ``clk_core``.

Clock skew
~~~~~~~~~~

Clock skew is measured across the hierarchy on one flat design: both levels' final netlists linked together, the top's parasitics read at the top and each slice copy's own read under its instance, with clocks propagated. The pins are the clock pin of every register at both levels and every clock pin of every memory, so a register file counts its read and its write clock. Clock gates are left out, because their outputs are clocks and not sinks. A pin's arrival is that of the rising edge, midway between its early and late arrivals under the constraints' derates. The skew is the latest arrival less the earliest, in func mode, and must be at most 100 ps at both SS and FF. Shift and bist are not measured apart, because they drive the same tree below the root mux. The slice's port budgets allow for these 100 ps between the levels.

Clock transition
~~~~~~~~~~~~~~~~

Every pin of the clock network is held to a transition of 60 ps at every corner, at both levels. This covers the inputs and outputs of the tree's buffers and inverters, both pins of each clock gate, the clock mux, and the clock pins of every register and memory. Each mode's constraints carry the limit as a clock-path ``set_max_transition``, so the layout flow, sign-off and the hand-off views read the same figure. It binds at SS, where the clock buffers are slowest.

We derived the value from the kit's Liberty tables:

- SDFHx1_ASAP7_75t_R is most of the flops at both levels. In its SS table (asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib), with a 20 ps data transition and 2.88 fF on QN, each picosecond of clock transition between 40 and 80 ps adds 0.27 ps to CLK to QN and 0.27 ps to the hold requirement of a falling D, and takes 0.36 ps off its setup requirement. In the FF table the hold requirement grows by 0.17 ps per picosecond.
- ICGx5_ASAP7_75t_SL, the slice's most common clock gate, moves less at SS (asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib): 0.18 ps of CLK to GCLK and 0.14 ps of ENA setup per picosecond.
- At a 60 ps clock transition the minimum pulse widths of the two cells at SS are 69 ps and 60 ps, far below the half period of 470 ps. The memories' clock tables run to 227 ps.

A register whose clock edge is at 60 ps, next to one at 40 ps, has a hold requirement 5.5 ps higher at SS, about half of the 10 ps hold uncertainty, and a clock to output 5.4 ps later. At 90 ps the hold spread would be 12.5 ps, more than the whole uncertainty. Both levels use the same flops and buffers, so they take the same limit.

The limit also keeps sign-off's clock check, which bounds clock pins at 60 ps at TT, well clear. In asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz the output transition of BUFx8, BUFx12 and BUFx12f is 1.43 to 1.56 times that in the TT file of the same date, for a 40 ps input and loads of 5.76 to 46.08 fF, so 60 ps at SS is about 40 ps at TT.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full: every flop except the two of the reset synchronizer and the spare flops (Spare cells) is a scan flop. A slice has 4 chains. The top has 20 chains at its pins, chain ``4s + c`` passing through chain ``c`` of slice ``s``, and chains 16 to 19 holding the top's own flops. The scan ports stand in the RTL, with scan outputs driven low there, and the chains are stitched after placement. Registers that load on an enable (frame buffer, NCO phases, route entries, delay settings, mute mask) are behind ICG clock gates whose test enable is ``scan_en``.

Memory BIST
~~~~~~~~~~~

A March C- sequence (write 0; up read 0 write 1; up read 1 write 0; down read 0 write 1; down read 1 write 0; read 0) runs on every memory at ``clk_core`` when ``bist_en`` is set, with all-zero and all-one words. Each level has one controller for its memories, which share an address width and run in lockstep, and each wrapper compares its own read data. 256 words take about 2,560 cycles.

Floorplan
---------

The slice is a 2:1 rectangle sized for 54% utilization (standard cells, taps and macros over the core) on the final layout. The synthesized area grows 8 to 24% by the final layout, so the outline is sized from the expected final area and corrected after the first full pass. The first estimate is about 125 x 63 um. All pins are on the south edge in data-flow order: ``car_`` and ``cfg_`` at the west end, ``clk`` and the test pins in the middle, ``drn_`` at the east end. The seven macros stand in one row along the north edge, the three route-table memories at the west and the four banks at the east, with their pin edge toward a routing channel, and the accumulator logic sits directly south of the banks.

The top is a 1.5:1 rectangle, first estimated at 285 x 190 um. Slices 0 and 1 form the north row and slices 2 and 3 the south row, mirrored about the x axis so that their pin edges face the middle. Channels between the slices of a row and between a slice and the die edge are at most 12 um. The band between the rows holds the top's logic, the eight delay memories (16.72 x 42 um each) and the monitor keep-out, and must clear the 42 um memories with standard-cell rows above and below. The 24 x 24 um keep-out is centred at (W/3, H/2), about (95, 95) um. It is a placement blockage and a routing blockage on M1 to M4, and the lower power grid stops at its edge. West of it stand ingress, decoder and broadcast. East of it the eight delay memories stand in one row ordered by x as memories 0, 1, 4, 5, 2, 3, 6, 7, so that each pair is near its slice's drain pins, with rounding and egress in the rows around them. The broadcast crosses the keep-out on M5 and above.

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Every piece of M1 and M2 rail that carries a clock cell (a tree buffer, a clock gate, the clock mux, or the lock's clock gate and buffer) is fed from both ends, and no rail piece has more than 1 mV of drop along it at 1.25 times the virus power. A rail piece is a connected stretch of followpin of one net, and a feed is a via stack from it to an M5 strap of its own net. Rails are cut at every macro's halo, so a core strap pair must stand in the halo gap beyond the last cells of each rail that ends there, or the rail must stop short of the last strap of its net. The released floorplans predate this rule and keep their grids (Release 1.5 supply feeds).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e9bd79f, after the first full pass to GDS (run r03) met timing in every mode and corner at both levels with the bench passing. The outlines at freeze, with the utilization of that run's final layouts, are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Ratio
     - Utilization on the final layout
   * - dxb_slice
     - 126.36 x 63.18 um
     - 2.0:1
     - 53.8%
   * - dxb
     - 288.36 x 192.24 um
     - 1.5:1
     - 72.4%, with the slices counted as macros

The top's channels are 11.88 um wide. The die areas, 7,983.4 and 55,434.3 um2, are held by the sign-off limits as goals of at most 7,984 and 55,435 um2. Later changes to the RTL are made as ECOs.

Release 1.1 patch
~~~~~~~~~~~~~~~~~

Release 1.1 changes only the top's RTL (Revisions), and it is made as a patch on release 1.0's routed top, so that every released cell keeps its place and the slice is not touched.

The start is rebuilt from committed sources, not kept as a file. The project commits no netlist, routed database or GDS, so the four top files that release 1.1 replaced are kept as they were in release 1.0 under ``release/1.0/``, with a file list that takes every other file from ``rtl/``. Synthesis of that list gives release 1.0's top netlist byte for byte, and the unchanged layout stages give release 1.0's routed top from it. ``release/1.0/SHA256SUMS`` holds the hashes of that routed DEF and its netlist and of every hand-off view of the slice, taken from a build of release 1.0 (run r14, whose sign-off figures equal run r12's). ``make signoff`` checks them first (``make release-check``), so a start that has drifted stops the run. The slice's GDS is compared as its geometry was in release 1.0, since the GDS has been written without time stamps from release 1.1 on.

The patch stages follow the released top's final stage:

- ``patch`` copies the logic in. The new RTL is synthesized as before. Every register and clock gate that the released top lacks, and the released registers whose input logic changed (the decoder's outcome and the port register, named in ``flow/dxb/patch.tcl``), take their whole input cone from the new netlist, back to registers, clock gates, macros, slices and ports. Register names are those of synthesis in both netlists, so the cones' leaves are found in the layout by name. The released cells left driving nothing are removed. The new cells are placed at the middle of the pins they connect to and legalized with every released cell locked. New registers are scan flops, with the scan enable of the nearest released scan flop, and each joins the chain link that it lengthens least. Repair sizes and buffers only new cells and the nets that they drive, with every released cell and every net that a released cell drives held as it is, so that no released load gets a buffer in front of it. The placement and timing are judged on the incremental global route.
- ``patch_route`` routes the nets that the patch touched, ``patch_eco`` repairs setup and hold on the extracted wires under the same holds, and ``patch_final`` fills the rows again and writes the netlist, the DEF and the extraction.

The new registers have clock gates of their own with the same enables as the released gates beside them (the frame queue entries' gates and the status registers' gate), so that no released gated clock gains a load. Each new gate starts on its released sibling, and the gates beside one sibling share a new leaf buffer, a copy of the sibling's leaf buffer on the same parent net, placed on it. The new registers' clock arrival then lies in the range of the released registers of their unit, and the released leaves keep their loads. One new register, the decoder's mute write bit, sits on the decision gate's existing leaf with about 20 released registers. ``make clock-moves`` reports how far each released clock pin moved and where the new ones lie. Skew, clock transition, flat timing and sign-off are run on the patched layout as on release 1.0.

In release 1.1, sign-off's ``[frozen]`` table compared the final layout with release 1.0's routed top: placement, pins, pin order and outline were kept, and the 145 released cells that the patch removed were listed by name with their reason (run r20). Release 1.2's table compares with release 1.1's routed top instead (Release 1.2 spare stages).

Spare cells
~~~~~~~~~~~

A fault found after the base layers are taped out would otherwise need new base layers. From release 1.2 on, both levels carry clusters of spare cells in their free sites, so that a functional change can be made in metal alone. Release 1.3 is planned as such a change, built only from these spares, with the base layers of release 1.2 kept exactly (sign-off's ``[frozen]`` with ``keep = base_layers``, which holds the cells, the decap and the fill).

The fixes we expect are small: a decoder or control term, one datapath bit, a new register with its enable and clock gate, and a buffered net. Each cluster therefore holds one cell of each kind below, in the regular threshold and the smallest drive that the kit has, so that a spare adds little leakage and loads its driver lightly.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Used for
   * - ``flop``
     - ``SDFHx1``
     - A new register. Its scan pins let it join a chain by metal.
   * - ``gate``
     - ``ICGx1``
     - The clock gate of a new register that loads on an enable
   * - ``clkbuf``
     - ``BUFx2``
     - The leaf buffer of a used flop or gate, or a buffer on a long data net
   * - ``nand``, ``nor``, ``inv``
     - ``NAND2xp33``, ``NOR2xp33``, ``INVxp33``
     - Decoder and control terms
   * - ``aoi``, ``oai``
     - ``AOI22xp33``, ``OAI22xp33``
     - A multiplexer, an enable term or a carry
   * - ``xor``
     - ``XOR2xp5``
     - A sum or compare bit. The kit has no smaller XOR2.
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - The cluster's own constant nets

A cluster is 1.254 um2. Its cells are named ``spare_<NN>_<kind><k>``, with ``NN`` the cluster's number, and its tie nets ``spare_<NN>_low`` and ``spare_<NN>_high``, so that the checks and the metal-change flow find them by name.

Every spare input is on its cluster's tie nets, and no spare output is loaded. The flop's ``CLK``, ``D``, ``SE`` and ``SI``, the gate's ``CLK``, ``ENA`` and ``SE``, the clock buffer, the XOR and the inverter sit on the low net, and the NAND, NOR, AOI and OAI inputs on the high net. With their clocks tied, the spare flops are no sinks of the clock tree. They add no load to a leaf, and they do not move the reference register that the port budgets take at the mean clock arrival (Slice interface timing). They are on no scan chain, and the project's scan check names them as spares.

The count and the spread differ by level:

- Slice. The layout holds standard cells, taps and macros within 54% of the core (Floorplan). Release 1.0 left 53.72%, which is 21.88 um2 below 54%, so the slice takes as many clusters as fit in that room: 17 clusters of 11 cells, 21.32 um2, for 53.99% (run r22).
- Top. The top has no utilization target and takes about 1% of its 12,185 placed cells, at least 12 clusters. Every placed cell of the top must lie within 40 um of a cluster, the cells by the clock, reset and test pins at both ends of the middle channel included, and that needs 13 clusters: 143 cells, 1.17% (run r22).
- In the slice every placed cell lies within 25 um of a cluster. The clusters are spread over the placed cells by a farthest-first choice, after which each cluster moves to the middle of the cells nearest it. The sites are chosen 3 um inside each limit, to leave room for legalization.

A metal change then proceeds as follows. The changed RTL is synthesized as usual, and each new gate is mapped onto the nearest free spare of its kind, or onto a few NAND, NOR and inverter spares where its kind is missing. A spare's inputs are taken off the tie nets and put on the signals. A new register uses a spare flop, clocked through its cluster's clock buffer from the parent net of the leaf that clocks its neighbours, so that its arrival matches theirs and no leaf gains a load. A register that loads on an enable uses the cluster's clock gate in the same way. A used flop's ``SI`` and ``SE`` and its output join the nearest link of a chain in the same metal change, and the new chain lengths go into the integration notes. The router then wires the changed nets on the routed layout with every cell in place.

Decap and fill
~~~~~~~~~~~~~~

The free sites left after the spares take the kit's decap cells, the largest that fits first (``DECAPx10``, ``x6``, ``x4``, ``x2``, ``x1``), and filler cells take what is left. Each cell takes the threshold of its neighbours, because the legalizer keeps the implant layers continuous. Decap is placed before the stage's detailed route, since its first metal must be seen by the router. The process monitor's keep-out has no rows, so it holds no decap and no fill. The kit gives the decap cells no Liberty view, so we claim no capacitance for them, and the IR analysis does not count them.

Release 1.2 spare stages
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the spares and the decap to both released layouts as a placement change. The slice's start is its routed layout of release 1.0, which release 1.1 kept, and the top's start is its routed layout of release 1.1. Both are rebuilt from committed files, and ``make signoff`` first checks them against ``release/1.0/SHA256SUMS`` and ``release/1.1/SHA256SUMS`` (``make release-check``). The release 1.1 hashes come from run r20, a clean build of the release 1.1 commit.

The slice's released views stand in ``build/dxb_slice/released``, written from the slice's released final stage. The rebuilt release 1.0 and 1.1 tops, and the top's synthesis, read only those. Release 1.2's slice views come from the new stage, and the top's spare stages, sign-off and the hand-off read them. They have the same pins and outline as the released views, with timing from the new extraction.

Two stages follow each level's released final stage:

- ``spare`` removes the fill, chooses the cluster sites, adds and ties the spares at them and legalizes them with every released cell locked. It then places the decap and the fill, and routes the new tie nets globally.
- ``spare_final`` routes the tie nets in detail around the released routing, checks the antennas and writes the netlist, the DEF and the extraction.

Nothing is repaired in these stages, since the spares form no timing path. Every mode and corner is timed again on the final layouts, with the clock skew, the clock transition and the flat timing.

Sign-off's ``[frozen]`` table on each level compares the final layout with its released start, keeping the placement, the pins, their order and the outline. No released cell is moved or removed, so neither table has an except list.

Release 1.3 metal patch
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 makes the configuration lock (Configuration lock, Revisions) from release 1.2's spare cells, on release 1.2's routed top, by metal and vias alone. The slice does not change. Release 1.2's routed top and slice views are rebuilt from committed files and checked against ``release/1.2/SHA256SUMS``, after the checks of releases 1.0 and 1.1 (``make release-check``). The hashes come from run r23, the release run of release 1.2. Release 1.1's decoder and the top's file list stand in ``release/1.1/``, and release 1.1's patch is made from their synthesis, so that the new RTL cannot reach the released starts. The new RTL's synthesis is the reference of sign-off's equivalence check and the source of the patch.

The patch is written by hand from the RTL change as a list of pin moves (``flow/dxb/lock_patch.txt``): each new function on a named spare instance and pin, each released pin that leaves its net and the net that it joins. Its logic:

- The AO32 that gives "opcode at most 4" takes a second copy of one opcode bit in place of another, so that it gives "opcode at most 5", and opcode 5 leaves the reserved set without a gate.
- The lock register is cluster 07's spare flop. It is clocked through the cluster's clock gate and clock buffer from the parent net of the decoder's leaves, so that it clocks in reset. The gate is enabled by reset or by an accepted lock write, and the data is ``P[12]`` gated by reset. The gate's test enable and the flop's scan enable are on the scan enable tree beside them, and the flop joins chain 17.
- The accepted lock write is the last decision's accepted flag with no write flag set, a cycle after the decision, from four gates and two drivers in cluster 11 and two gates in cluster 07.
- The refusal (locked and an opcode of 1 to 3) enters the accepted flag, bits 1 and 2 of the reason and the three write flags through terms that do not depend on the check, so that it joins each cone ahead of the check compare. Reason 6 appears where every other reason is clear.

The four clusters nearest the decoder's decision registers are 00 and 07, 22 and 33 um away, and 05 and 11, 46 and 58 um away, north of the band and south of the delay memories. The monitor's keep-out lies west of them. The patch uses 24 of their 44 cells: 16 gates, five buffers that drive the wires between clusters, the flop, the clock gate and the clock buffer. Each xp33 gate drives a wire of tens of microns, so the gates were placed where their paths have the most slack and judged at global route first (run r24).

Two stages follow the top's ``spare_final``:

- ``lock`` moves the pins of the list, stops when a pin is not on the net that the list gives, removes the wires of every touched net and routes them globally. It checks that no cell, fill and decap included, was added, removed, moved, turned or resized, and times the patched paths on the global route.
- ``lock_final`` routes the touched nets in detail around the released routing and checks the antennas. A violation stops it, since a diode would change the base layers. It then writes the netlist, the DEF and the extraction.

Any repair of setup or hold may use further spares only. Every mode and corner is timed again on the final layout, with the clock skew, the clock transition and the flat timing, since the router also reroutes neighbouring nets. Sign-off's ``[frozen]`` table on the top compares the final layout with release 1.2's routed top, keeping the base layers, the pins, their order and the outline. ``make gds-layers`` lists the GDS layers that differ from release 1.2's, and fails when a placed cell differs. The slice's ``[frozen]`` table stays as in release 1.2.

Release 1.4 threshold swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 recovers leakage on the routed layouts of both levels of release 1.3 by swapping standard cells to higher thresholds. The kit's three flavours of a cell share its outline, pins and metal and differ only in the implant layers, so a swap moves no cell and changes no wire, and no legalization or routing step runs. It changes no function, port, pin, outline or RTL. Release 1.3's routed top and the slice views that it read are rebuilt from committed files and checked against ``release/1.3/SHA256SUMS`` after the checks of releases 1.0 to 1.2 (``make release-check``). Release 1.2's slice views stand in ``build/dxb_slice/release_1.2``, which the rebuilt release 1.2 and 1.3 tops, their GDS and the hash checks read. Only the top's release 1.4 stages read the slice's release 1.4 views.

Clock network cells (tree buffers, clock gates, the clock mux and the lock's clock gate and buffer), spare and tie cells, decap, fill, taps and memories keep their masters. Every other SLVT and LVT cell is a candidate. A swap stands only if, in the flow's timer with the start's extracted parasitics, in every mode:

- the worst path through the swapped cell keeps +25 ps of setup at SS, or +50 ps where the cell lies on a path from or to a memory pin (the memories' views are typical only, derated by 10%), or at the top between a port and its first register or slice pin, since the flow's timer and sign-off count port budgets from different reference registers (integration notes, Timing figures and their correlation);
- the worst hold and removal through the cell keep +9 ps at FF, and the design's worst setup and hold do not fall below these margins or below the start where it was lower;
- every net that the cell drives keeps its transition within 90% of the driver's limit at every corner, and no capacitance, fanout or transition limit is broken anywhere.

The scenes hold the three modes' own constraints at SS, TT and FF in one session. Each pass takes the largest leakage saved per ps of nominal delay added first, in batches of 100 with incremental timing after each. The first pass moves each candidate one step (SLVT to LVT, LVT to RVT), and the second moves the cells that reached LVT on to RVT. A batch that breaks the rule gives back the swaps on the failing cell's worst path, or the whole batch when none lies there, and the stage counts the undone swaps by reason.

Cells of the slice between a port and its first or last register, the registers and the chains' ends included, are judged once more in the flat design, with the swapped slice netlist and the slice's parasitics under release 1.3's top, at SS in every mode. A cell whose worst flat path has less than +25 ps gets its master back before the slice's final stage. The top is then swapped against the slice's release 1.4 views.

Two stages follow each level's release 1.3 layout:

- ``vt_swap`` records the start, swaps, and writes the netlist and the list of swapped port cells.
- ``vt_final`` gives the port cells that the flat judgment refused their masters back, times every swap that stands once more, checks that every cell stands where it stood with a master that differs in its threshold alone, and writes the netlist, the DEF and the extraction.

Flip-flops may be swapped, which changes the load on their clock pins, so the release is also a clock change: the clock moves against release 1.3, skew, latency and clock transition are measured again, and the SDCs' and the flat timing's reference registers are kept or their move explained. Sign-off's ``[frozen]`` table on each level compares the final layout with release 1.3's, keeping the logic, the placement, the pins, their order, the outline and every routing and via layer, so only resized cells may differ. ``make gds-masks`` compares each level's GDS with release 1.3's by layer over the whole hierarchy and by placed instance, with each master taken without its threshold suffix, and its list of the layers that differ is the hand-off's mask list.

Release 1.5 supply feeds
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds second feeds to the rail pieces of release 1.4's routed layouts that are fed from one end, as a change of supply metal alone: no cell is added, removed, resized or moved, no signal wire changes and no function changes. A survey of each level's routed DEF (``make rail-survey``) lists every rail piece with its feeds, the cells beyond its outermost feeds, the clock cells among them and the drop along it. The drop is solved along each piece at 1.25 times the virus power, from the instance powers and layer resistances of sign-off's IR analysis, with M1 and M2 in parallel and each feed's vias (and any M3 or M4 between them) in series from an ideal strap. The drop along a piece is each pin's drop less that at its nearest feed, so a feed's stack sets how the current splits between feeds but is not counted along the rail. A free end takes a feed if a clock cell lies wholly beyond its outermost feed or if the drop along the rail beyond that feed is over 1 mV. An end within 0.3 mV under the bar is judged by sign-off's own pin voltages, scaled to the same power, before it is left out.

The feed stage (``feed``) follows release 1.4's ``vt_final`` and draws special wires of VDD and VSS only. Each feed is a V2 and V3 stack on the rail near its free end, an M4 piece to the nearest strap of the rail's own net beyond the end, and a V4 under that strap. The stacks are the grid's own (three V2 cuts, two V3 and two V4) with the grid's M3 pad, and the M4 piece may stand up to two M4 pitches above or below the rail, joined by M3. Where a strap of the other net stands between (the core straps come in pairs, VSS 0.192 um west of VDD), the feed passes under it on M4 with no via there. Every new shape is checked against both nets' shapes, then every signal wire, pin, obstruction and routing blockage, at the layer's spacing (0.018 um on M2 and M3, 0.040 um on M4 and M5, 0.018 um between V2 cuts and 0.034 um between V3 or V4 cuts), and every pad must meet its layer's minimum area. The first place from the end inward that breaks no rule is taken, and an end with none is listed with its reason. A memory's obstruction covers M1 to M4 over the whole memory, so a feed cannot reach a strap over a memory.

The slice's free ends that take a feed all face a memory, so the slice's layout, netlist and views stay release 1.4's byte for byte and only the top changes. Release 1.4's routed layouts of both levels and the slice views are rebuilt from committed files and checked against ``release/1.4/SHA256SUMS`` after the checks of releases 1.0 to 1.3 (``make release-check``). Sign-off's ``[frozen]`` table on the top compares the final layout with release 1.4's, keeping the logic, the base layers, the placement, the pins, their order, the outline and every routing and via layer, with VDD and VSS excepted by name, since a via counts on its bottom and top metal. The slice's final layout is release 1.4's own file, which the hash check proves, and sign-off takes no frozen start that equals the final layout, so the slice's table stays against release 1.3 as in release 1.4. ``make gds-feeds`` compares each level's GDS with release 1.4's cell by cell: the top cell against the top's feed boxes and the slice cell against the slice's, which are none. Its list of the layers that changed is the hand-off's mask list. The stage times every mode at SS, TT and FF again on its own extraction, and fails if any scene loses more than a picosecond of setup or hold.

BIST enable stage
~~~~~~~~~~~~~~~~~

bist mode times ``bist_en`` (Clocks, modes and reset), which the released threshold stages had judged held at 1, so their swaps took its paths to RVT. A stage of its own, ``bist``, follows each released top's last stage and grade 2's slice's, and times every mode at every corner with the current constraints. Each cell on a path from ``bist_en`` with less than the threshold stages' 50 ps port margin steps one threshold down, round by round, until every such path keeps the margin or no cell on a missing path can step; only masters change, between flavours that share outline, pins and metal. Where paths still miss, timing repair may size them at a 20 ps margin and the changed nets are routed again, which only ``dxb_lr`` takes. Every scene keeps its hold and electrical limits. The released stages read the constraints that they were judged in, kept under ``constraints/released``, so that they rebuild the released layouts. Release 1.6 is ``dxb``'s stage with release 1.5's slice, and release 2.1 both grade 2 levels' stages.

On ``dxb_lr`` threshold steps and repair leave two kinds of path short, and the stage takes edits of its own (``flow/dxb_lr/bist.tcl``). Ahead of timing repair, the buffer chains to the slices' ``bist_en`` pins lose three buffers that their length does not need, and the east slices' buffer is fed from the junction above the south slices. After it, the clock tree over the composite output registers, whose outputs keep about 240 ps of setup slack at SS, is delayed top first: each clock buffer of the branches whose leaves all clock composite registers takes one clock buffer ahead of it, the slowest that fits, and then smaller sizes, while its registers' paths from ``bist_en`` miss a 10 ps margin in the flow's timer. No step stands that takes a register more than 50 ps past the mean clock arrival of all registers in the flow's timer, which read 5.7 to 6.7 ps more than sign-off's port skew figure, whose limit is 5% of the period (47.1 ps; run r46), or a clock buffer's transition past the tree's 40 ps. Timing repair then runs again, and hold is repaired to 9 ps with delay buffers at the last input pin of each missing path that no path from ``bist_en`` passes through, so that the delay stays off those paths. The stage meets sign-off, but ``bist_en``'s paths keep less than the release margins (Threshold stages and release margins), so it is not released.

Speed grade 2
~~~~~~~~~~~~~

A second speed grade runs ``clk_core`` at 1.2 GHz (833.333 ps). It implements the same RTL afresh as two new levels, ``dxb_slice_g2`` and ``dxb_g2``, which lay out the modules ``dxb_slice`` and ``dxb``. Each has its own synthesis, constraints for func, shift and bist and for the flow, settings, sign-off configuration and limits. Its locked limits are grade 1's with ``clk_core`` at 0.833333 ns and, since its freeze, the die-area goals of its outlines (Timing closure and freeze below). The function, latency and throughput are release 1.5's cycle for cycle, so all that the interface document states in cycles holds for both grades. Grade 2 is released as release 2.0.

Grade 1, the levels ``dxb_slice`` and ``dxb`` at 1.0625 GHz, stays as released in release 1.5 (commit 2ca2e49, run r31). ``release/1.5/SHA256SUMS`` holds both levels' DEF, netlist, SPEF and GDS and their views from run r31, and ``make release-check`` checks them after releases 1.0 to 1.4, first in every ``make signoff``. Grade 2's settings, stage lists, synthesis settings and floorplan changes stand in files and level-keyed variables of its own, and the release lists and comparisons name grade 1's levels alone. A change to a shared script, the synthesis script or the Makefile lands only after ``make release-check`` passes on it, because a drift there stops the sign-off of both grades.

Rates
^^^^^

A frame is eight beats at both grades, and the stream has no backpressure, so the clock must carry eight beats for every carrier sample with some idle cycles to spare.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - Period
     - Frame rate limit (``clk_core`` / 8)
     - Carrier rate served
     - Idle share
   * - 1
     - 1.0625 GHz
     - 941.176 ps
     - 132.8125 M frames/s
     - up to 132.8 MS/s
     - 94 ppm, one cycle in about 10,625
   * - 2
     - 1.2 GHz
     - 833.333 ps
     - 150.000 M frames/s
     - up to 149.985 MS/s
     - 100 ppm, one cycle in 10,000

Grade 2's rate is 150.000 MS/s less grade 1's 94 ppm (149.9859 MS/s), rounded down, so it keeps at least grade 1's idle share. A carrier at 150.000 MS/s would need 8 x 150.000 = 1,200.0 M beats a second from a 1,200.0 MHz clock, and the stream would never idle. A source 1 ppm fast of ``clk_core`` would then send 1,200 beats a second more than the block takes and lose a frame about every 6.7 ms. A 150.000 MS/s source must therefore be locked to the reference of ``clk_core``.

Clock and budgets
^^^^^^^^^^^^^^^^^

The port budgets are the requirements' absolute figures, so the time left inside the block shrinks with the period. The slice's share of its carrier, configuration and drain ports is set again for the shorter cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1
     - Grade 2
   * - ``clk_core`` period in func and bist
     - 941.176 ps
     - 833.333 ps
   * - Carrier input delay in func and bist, and what it leaves inside
     - 375 ps, 566.2 ps
     - 375 ps, 458.3 ps
   * - Composite output delay in func and bist, and what it leaves inside
     - 470 ps, 471.2 ps
     - 470 ps, 363.3 ps
   * - Scan pins in shift
     - 50% of ``scan_clk``
     - 50% of ``scan_clk``
   * - ``bist_en``, ``bist_done`` and ``bist_fail`` in bist, and the test pins in func
     - 470.6 ps
     - 416.7 ps
   * - Slice's ``bist_en`` in bist, half the period and the top's 129.4 ps for its port buffer and wire
     - 600.0 ps
     - 546.1 ps
   * - Slice's carrier, configuration and drain ports, the top's side and the slice's
     - 600 ps and 341 ps
     - 500 ps and 333 ps
   * - Top's port registers around the mean clock arrival (5% of the period, sign-off's clock check)
     - 47.1 ps
     - 41.7 ps

Release 1.5's top reads 36.9 ps in that last check (run r31), so grade 2's top tree is built to the narrower window. At a 60 ps clock transition the flops' and clock gates' minimum pulse widths at SS (69 and 60 ps) stay far below the half period of 416.7 ps.

Everything else is as in release 1.5 and is given in full in the sections named:

- uncertainty of 30 ps for setup and 10 ps for hold, SS at 0.63 V and 100 C with OCV derates, and hold also at FF (Clocks, modes and reset)
- SLVT at most 28% of cells per level, skew at most 100 ps through the hierarchy (Clock skew) and clock transition at most 60 ps (Clock transition)
- a 2:1 slice at 54% utilization, a 1.5:1 top with channels of at most 12 um, the pin edges, the routing layers, the monitor keep-out and the bumps (Floorplan, Power grid and IR drop)
- static IR drop of at most 3% per rail and 2% at any clock cell at 1.25 times the virus power, with the shares of 0.6% for a slice and 1.8% for the top at the virus power (Power grid and IR drop)
- full scan, clock gating and memory BIST, shown on the final netlists (Scan and clock gating, Memory BIST)
- a latency of L + 14 = 54 cycles, equal for every route (Latency), and 56 route-samples per composite sample (Sizing and LANES)

Power at 1.2 GHz
^^^^^^^^^^^^^^^^

Dynamic power scales with the clock, by 1.2 / 1.0625 = 1.129. The virus run of grade 2 takes ``+period_ns=0.833333``, as every bench run of the grade 2 designs does, so its activity and sign-off's power are at the grade's own clock. Memory power for IR is the requirements' estimate scaled by the same factor: 1.355 mW per 32 x 46 and 2.824 mW per 256 x 64 (1.2 and 2.5 mW at grade 1). It is an estimate, and so is every IR figure that rests on it. Scaled alike, release 1.5's worst whole-block drop of 1.192% (run r31) would become about 1.35% at 1.25 times the virus power, against 3% per rail and 2% at clock cells. Grade 2's own analysis (``make own-ir-block`` with grade 2's settings, run r32) reads 1.106% on VDD and 1.072% on VSS at 1.25 times the virus power, at slice clock buffers, with the whole block at 124.4 mW at TT. The top's denser straps take up the difference.

Floorplan of grade 2
^^^^^^^^^^^^^^^^^^^^

Grade 2 follows the feed rule of the Floorplan section from its first floorplan. The rows are cut around the macros first. Every row piece, and so both rails on it, is then shortened at both ends to the site just beyond a core strap pair (a VSS strap, then VDD 0.192 um east of it, each 0.12 um wide), so that no rail runs past its last feed. A piece that holds no whole pair is removed. The pairs are centred in the core, so that the rows lose as little at the core's west and east edges as the pitch allows.

The strap pitch is set from the 1.2 GHz currents. At 1.2 GHz a clock leaf buffer draws about 27 uA at 1.25 times the virus power, against 24 uA at grade 1, and the drop along a rail beside a buffer grows with its distance to the nearest feed. The top's core straps on M5 and M6 stand every 2.7 um, where grade 1's top has 5.4 um: at 5.4 um the worst rail pieces of grade 1's top read up to 1.20 mV between two feeds at 1.0625 GHz (run r31), about 1.36 mV at 1.2 GHz. The slice's straps stand every 2.16 um. At grade 1's 2.7 um, a clock buffer midway between two pairs read 1.011 mV and a register file's clock buffer at a row's end 1.078 mV along the rail (run r32). Each memory's clock buffer stands centred on the nearest VDD strap where it fits whole in the row, up to two pitches further than the nearest strap, since at a row's end legalizing left the buffer's middle up to a micron from its feed. The rail survey of grade 2 (``make g2-rail-survey``) runs on the clock stage's database and on the final layouts of both levels, and fails on any clock-carrying piece with a clock cell beyond its outermost feed and on any piece over 1 mV along it. In run r32 the worst pieces read 0.583 mV in the slice and 0.646 mV in the top, and no piece of either level has a clock cell beyond its outermost feed.

Outside shift the test pins are timed at half of ``clk_core``, 416.7 ps at grade 2. In release 1.5 (run r31) chain 6 read +46.7 ps at ``scan_out[6]`` against 470.6 ps in sign-off, which would be about -7 ps at 416.7 ps, and chain 0 at slice 0's ``scan_in[0]`` about -12 ps. The test pins stay in the south channel, as the requirements place them. The scan stitch starts each chain at the flop nearest its scan input and ends it at the ungated flop nearest its scan output, at both levels. A chain end behind a clock gate is clocked up to 42 ps after the mean arrival that the budget counts from, and in run r32 such an end left ``scan_out[0]`` at -19.6 ps in flat timing. The top's flow constraints time the scan pins at half of ``clk_core`` too, so repair buffers the long wires from the northern slices. In sign-off (run r32) ``scan_in[0]`` to slice 0 reads +35.1 ps and ``scan_out[6]`` +48.1 ps.

The first synthesis at 833 ps (run r32) gave 3,039.8 um2 of standard cells in 20,908 cells for the slice, 2.5% over grade 1's 2,965.8 um2. Grade 1's cells grew 19% from synthesis to the first full pass (runs r01 and r03). With 3 points more for the shorter cycle and 648 um2 of macros and taps, 54% needs a core of about 8,070 um2. 235 rows of 2,370 sites make a 2:1 die of 129.06 x 64.53 um. The top's outline follows from the slices, the band and three channels of 11.88 um. It is 2 x 129.06 + 3 x 11.88 = 293.76 um wide and, at 1.5:1 in whole rows, 195.75 um high. The first routed pass kept both outlines. Its utilization is sign-off's, cells over the rows that remain after trimming:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Ratio
     - Channels
     - Utilization (run r32)
   * - ``dxb_slice_g2``
     - 129.06 x 64.53 um, 8,328.2 um2
     - 2.0:1
     - pin channels of 14.04 um between facing memories
     - 54.0%
   * - ``dxb_g2``
     - 293.76 x 195.75 um, 57,503.5 um2
     - 1.5:1
     - 11.86 to 11.92 um
     - 73.0%, the slices counted as macros

Timing closure and freeze
^^^^^^^^^^^^^^^^^^^^^^^^^

We close timing with these levers, in order:

1. synthesis for the new period
2. placement of the lane cones
3. SLVT, at or below 20% of cells per level
4. only where a report shows that the first three cannot reach it, a restructure of one stage within its own cycle, which keeps every register's cycle and with it the function and the latency

Placed setup within 5% of the period stays the first gate, but placed timing does not predict the tree (Blenheim-DXB design review, row 8.2). Memory clock pins, clock-gate enables and the ports' reference at the mean clock arrival exist only after the clock stage. Path families, the memory, clock-gate enable, port and BIST paths among them, are therefore read on the clock stage's repaired timing, and every lever and the decision to restructure are judged there and confirmed by the first routed pass in sign-off. ``make path-families`` gives each family's placed, post-tree and routed sign-off slack.

Grade 2's RTL freeze and its outlines follow only from a routed pass that meets setup and hold in sign-off in every mode and corner with SLVT at or below 20% per level. The die-area goals are taken from that pass's outlines. The SLVT bar leaves 8 points under the limit for the repair after freeze.

Synthesis for the new period was the only lever needed. Neither synthesis relaxed its clock, and the first routed pass of run r32 met setup and hold in sign-off in every mode and corner on both levels, so the placement of the lane cones, more SLVT and a restructure were not tried. ``make path-families`` gives each family's worst slack at placement, after the tree and routed, in the flow's timer with each mode's sign-off constraints, and ``make path-families-grade1`` times release 1.5's own stages with grade 2's constraints as the base line. On release 1.5's slice at 833.333 ps the gain and mixer first stage reads -130.3 ps placed, -76.3 ps after the tree and -72.6 ps routed, and on grade 2's slice -9.1, +28.5 and +26.9 ps (run r32, Blenheim-DXB design review, row 8.2).

.. list-table::
   :header-rows: 1

   * - Sign-off, first routed pass (run r32)
     - ``dxb_slice_g2``
     - ``dxb_g2``
   * - Setup slack at SS, func and bist
     - +31.9 ps
     - +35.1 ps
   * - Hold slack, worst corner (FF), func and bist
     - +10.5 ps
     - +10.8 ps
   * - Hold slack in shift, worst corner (FF)
     - +10.5 ps
     - +10.8 ps
   * - SLVT share
     - 10.55%
     - 9.49%
   * - Flat setup and hold across the hierarchy
     - +9.9 and +10.7 ps, whole block
     -

Grade 2's RTL is release 1.5's, and it is frozen as it stands at commit 2ca2e49. The die-area goals of 8,329 um2 for ``dxb_slice_g2`` and 57,504 um2 for ``dxb_g2`` stand in the grade's locked limits.

Threshold stages and release margins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Grade 2's release keeps the margins of grade 1's releases and recovers leakage with release 1.4's threshold stages. Its bars are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
   * - Sign-off setup at SS, every mode, each level
     - at least +20 ps
   * - Sign-off hold at SS, TT and FF, every mode, each level
     - at least +9 ps
   * - Flat setup and hold of the whole block at SS and FF, every mode
     - at least +15 and +9 ps
   * - Clock transition at every clock-network pin, SS, TT and FF
     - at most 55 ps (the constraints' limit is 60 ps)
   * - Clock skew through the hierarchy
     - at most 100 ps
   * - SLVT share per level
     - at most 20%
   * - Whole-block IR at 1.25 times the virus power
     - at most 3% per rail and 2% at clock cells, with the feed rule
   * - Standard-cell leakage of the whole block at SS
     - at least 30% under the layouts before the swaps (1,804.4 uW, run r33)
   * - Virus power at 1.2 GHz
     - the release run's figures plus 0.1%

``vt_swap`` and ``vt_final`` follow ``spare_final`` on both levels with release 1.4's rule (Release 1.4 threshold swaps) and one change. The port guards follow the module that a level lays out: the top's cells between a port and its first register or slice pin keep +50 ps, and the slice's are judged in the flat design under the grade 2 top before its swaps, with grade 2's top constraints. ``vt_final`` fails where a level judged in the flat design has swapped port cells and no judgment, and where a level's port cells have neither guard.

The slice's views before its swaps stand in ``build/dxb_slice_g2/preswap``. The top's synthesis and its stages through ``spare_final`` read them, and so does the slice's flat judgment, so the slice's swaps leave the top's start as it was and make has no cycle. Only the top's threshold stages, its GDS merge, sign-off's slice macro and the hand-off read the swapped slice's views (``build/dxb_slice_g2/abstract``).

Two fixes take a lower threshold before the swaps, as settings of the level. They change no wire and no cell's place:

- The two buffers between each of the slice's scan outputs and its chain's last flop go to SLVT. Slice 1's chains reach the top's south test pins through about 160 ps of the top's wire, and ``scan_out[6]`` read +6.2 ps in flat timing against the reference register below. With those eight buffers at SLVT the worst scan output reads +26.1 ps (run r35).
- The driver of a top clock net whose worst pin is over 50 ps in some scene steps down until it is under. Only ``clkbuf_leaf_20_u_clock_mux_clk`` is, whose net runs 61 um with ten loads and reaches the clock buffers of delay memories 6 and 7 about 40 um east. It goes from RVT to LVT, and the buffers' inputs go from 58.5 to 49.6 ps at SS. The subtree below it moves 14 ps earlier (run r35).

Port reference
^^^^^^^^^^^^^^

Sign-off counts each level's port budgets from the register nearest the mean clock arrival of that level's registers. In the flat design the same rule takes the mean over every register of the block, most of them in the slices, and that mean lies 13.4 ps before the top's own. Candidates lie within hundredths of a ps of each other but share very different parts of the clock tree with the port registers. Run r32's flat pick was a register of slice 1, which shared the slice's tree with chain 6's last flop and gave ``scan_out[6]`` 35 ps of reconvergence credit. The top's own pick moved between ``vt_swap`` and ``vt_final`` to a register that left the composite outputs 22 ps less setup, and 270 port cells fell under their margin at ``vt_final`` (run r35).

Flat timing of the whole block, the hand-off SDCs and the top's threshold stages therefore count the top's port budgets from one register, named in ``constraints/dxb_g2/port_reference.tcl``: ``u_delay.wave[15]$_DFF_P_/CLK``. It is the top's register nearest the mean arrival of the top's own registers at SS in func on the layout at the freeze (run r33), and it stays named whatever later arrivals do. Sign-off's own sessions keep its rule. Each flat record gives the reference's arrival against both means: +0.35 ps from the top's mean and +13.42 ps from the block's at SS on the final layouts (runs r35 and r36). Another register near the mean, ``u_delay.wave[16]``, gives a flat setup 5.5 ps lower (run r35), which is what a pick by arrival alone would risk.

Long-reach derivative DXB-LR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DXB-LR is a derivative of grade 1 for remotes on long fibre. Its per-remote delay runs from 0 to 1023 samples, which is 7.70 us at 132.8 MS/s or about 1.5 km of fibre, where release 1.5 gives 0 to 255 samples (1.92 us, about 380 m). It is a level and a top module of its own, ``dxb_lr``, at grade 1's clock of 1.0625 GHz. The four slices are grade 1's ``dxb_slice`` as released in release 1.5 and are not laid out again. The top is synthesized and signed off against the slice's final views, whose hashes stand in ``release/1.5/SHA256SUMS``. The block holds 36 macros as placed, 4 x 7 in the slices and 8 in the top.

The function is release 1.5's cycle for cycle at every port but two, which the interface document gives (Blenheim-DXB interface, Differences of dxb_lr):

- The delay write carries the delay in packet bits ``[21:12]``. Release 1.5 used ``[19:12]`` and ignored ``[21:20]``.
- The memory BIST runs March C- over the 2,048 words of each of the top's eight memories, so ``bist_done`` is first sampled high at edge ``b + 20483`` in place of ``b + 2563``.

The latency is L = 40 at zero delay, equal for every route and remote, so L + 14 = 54 cycles from carrier beat to composite beat meets the limit of 64 as in release 1.5 (Latency). The throughput stays at 56 route-samples per composite sample, against the goal of at least 28.

Start after reset
^^^^^^^^^^^^^^^^^

Release 1.5 clears its delay memories after reset, so that a word beyond the newest frame reads zero. A clear of 2,048 words would move the first beat taken from edge 260 to about edge 2,052 (Blenheim-DXB design review, row 10.1), so the delay memories of DXB-LR are not cleared. A frame counter starts at reset and saturates at 1023. While a remote's frame number ``n`` is below its active delay ``D``, the delay unit flags the remote's read, whatever the memory returns, and the egress sends zero in that remote's 32 bits as it does for a muted remote. This keeps the interface's rule ``z(n) = y(n - D)``, or zero when ``n - D < 0``, which release 1.5 met through the clear. Once the counter saturates, no delay of at most 1023 can exceed it.

The rest of the clear is unchanged. The slices clear their banks and both route pages in 32 cycles, and a start counter in the delay unit keeps the 256-cycle start, so the ingress is told at the same edge as in release 1.5 and beats are taken from edge 260.

Delay memories
^^^^^^^^^^^^^^

The top holds eight single-port ``fakeram7_2048x39`` memories of the kit. Each is 20.33 x 166.6 um, with its pins on M4 along the west edge over the whole height and M1 to M4 obstructed. Memory ``k`` holds remotes ``2k`` and ``2k+1``, one remote-sample a word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - Address ``[10]``
     - Remote, 0 for ``2k`` and 1 for ``2k+1``
   * - Address ``[9:0]``
     - Sample index, the frame number mod 1024
   * - Word ``[15:0]``
     - I, as in one half of a composite beat
   * - Word ``[31:16]``
     - Q
   * - Word ``[38:32]``
     - Spare, written zero

Each memory takes four operations a frame, two writes and two reads, at fixed steps of release 1.5's wave (bit ``j`` set ``j + 1`` cycles after slice 0 drains pair 0, the pointer moving on at step 7). Release 1.5 wrote memory ``k`` at step ``k`` and read it at ``k + 6`` and ``k + 7``. DXB-LR keeps the reads at those steps, so the egress and L stay as released, and adds the odd remote's write at ``k + 1``:

.. list-table::
   :header-rows: 1

   * - Memory
     - Write, even remote
     - Write, odd remote
     - Read, even remote
     - Read, odd remote
   * - ``k``, 0 to 7
     - ``k``
     - ``k + 1``
     - ``k + 6``
     - ``k + 7``

A step ``s`` is an operation at the memory's edge ``23 + s``, counted from the edge at which the slices take beat index 7, with the controls registered one edge earlier. A memory's four operations of frame ``n`` lie in the eight steps ``k`` to ``k + 7``, and frame ``n + 1`` starts eight or more steps later, whatever idle cycles come between the frames, so the frames' operations never meet. Both writes come before the reads, so a delay of 0 returns the sample of the same frame. With a delay of 1023, frame ``n`` reads the word that frame ``n + 1`` writes, and reads it first. The odd write of memory 7 at step 8 comes after the pointer has moved on and subtracts one, as the reads from step 8 on do.

The write data is registered with the other controls, at the step before its write, from the rounding's pair register as release 1.5 holds it. The pair of an even memory is replaced by the next frame's drain at edge 29 and that of an odd memory at edge 30, and the last writes take their data at those edges: memory 6's odd remote at edge 29 and memory 7's at edge 30. Without the register, memories 6 and 7 would write their odd remote after the pair had been replaced. The register also splits the path from the rounding to the memory row, up to 350 um, into two cycles.

Each memory stands behind a wrapper with its BIST multiplexer, ``dxb_lr_mem_sp2048x39``. Simulation uses the project's own model, ``macros/fakeram7_2048x39.v``, which behaves as the model of the 256 x 64 memory does (a write cycle returns the old word, and the output holds while the memory is disabled) and has the same fault hooks. The fault "ones" makes a write of all ones to word 1224 invert bit 17 of word 1225, and "zeros" makes a write of all zeros to word 1224 set that bit. Both words lie in the odd remote's half, so the test exercises the top address bit.

The top's BIST controller runs the shared March C- controller over 2,048 words of 39 bits, the spare bits included, which takes about 20,480 cycles. The slices' BIST is unchanged, and ``bist_done`` and ``bist_fail`` combine the levels as in release 1.5.

RTL and testbench
^^^^^^^^^^^^^^^^^

Release 1.0's file list reads the package, the BIST controller, the delay unit and the rounding from the working tree, and the synthesis stamp hashes every file that synthesis reads. A parameter added to any of them would synthesize every released level again (Blenheim-DXB design review, row 10.3). DXB-LR therefore has its own package and its own file for every unit that changes, in ``rtl/lr/`` with the list ``rtl/dxb_lr.f``, and no file on a release list is edited.

.. list-table::
   :header-rows: 1

   * - Unit
     - File in ``rtl/lr/``
     - Change against release 1.5
   * - Package
     - ``dxb_lr_pkg.sv``
     - Only the widths that differ (delay 10 bits, delay address 11 bits, delay word 39 bits, remote-sample 32 bits). It may import ``dxb_pkg`` for the rest
   * - Decoder
     - ``dxb_lr_decoder.sv``
     - Delay value from packet bits ``[21:12]``
   * - Frame queue
     - ``dxb_lr_frame_queue.sv``
     - 10-bit delay value, with the mute mask's upper six bits beside it, since the mask's lower ten bits share the delay field
   * - Delay
     - ``dxb_lr_delay.sv``
     - Eight 2048 x 39 memories, four operations a frame with registered write data, the frame counter and the start counter
   * - Egress
     - ``dxb_lr_egress.sv``
     - Each remote from a read of its own, in place of the halves of one 64-bit read, and zero for a flagged read
   * - Top BIST
     - ``dxb_lr_bist.sv``
     - 2,048 words of 39 bits in place of 256 words of 64 bits
   * - Memory wrapper
     - ``dxb_lr_mem_sp2048x39.sv``
     - New
   * - Top
     - ``dxb_lr.sv``
     - New, with ``dxb``'s ports

The units that do not change are shared by name: the clock gate, the clock mux, the reset synchronizer, the March C- controller, the slice and its units, the reset tree, the ingress, the broadcast and the rounding, whose 64-bit pair registers the delay unit reads half by half. Instance names are those of ``dxb`` (``u_slice0`` to ``u_slice3``, ``u_delay`` with ``u_mem0`` to ``u_mem7``, ``u_rounding``, ``u_egress``, ``u_decoder``, ``u_frame_queue``, ``u_bist`` and the rest), so fault names such as ``u_delay.u_mem3`` and the scan and floorplan scripts carry over.

The reference model and the testbench serve both designs. The define ``DXB_LR`` in the bench entry of ``designs/dxb_lr.json`` selects the delay width, the memory depth, the BIST length and limit, the watchdog and the fault runs (Blenheim-DXB design review, row 10.2). The fault runs of ``dxb_lr`` plant faults in the eight 2048 x 39 memories and in one memory of each slice, two or more a run. The cycle counts of ``dxb_lr``'s runs go into the test plan's run table (Top-level testbench, Runs) before the bench lands.

Targets of DXB-LR
^^^^^^^^^^^^^^^^^

DXB-LR takes the requirements' targets at grade 1's clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Clocks
     - ``clk_core`` 0.941176 ns in func and bist, ``scan_clk`` 10 ns in shift, asynchronous to each other
   * - Timing
     - Setup at SS 0.63 V 100 C with OCV, hold at SS and FF, uncertainty 30 ps for setup and 10 ps for hold
   * - Port budgets
     - Carrier input 375 ps, composite output 470 ps, test pins 50% of the clock
   * - SLVT share
     - At most 28% of cells, and at most 20% at the freeze
   * - Clock skew through the hierarchy
     - At most 100 ps
   * - Clock transition
     - At most 60 ps at every clock-network pin
   * - Static IR drop
     - 3% per rail at 1.25 times the virus power and 2% at any clock cell, with the top's share 1.8% at the virus power
   * - Supply rails
     - The feed rule of the Floorplan section from the first floorplan
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power
   * - Test
     - Full scan with 20 chains at the pins (16 through the slices, 4 of the top's own), clock gating and memory BIST
   * - Top's own cells
     - About 13,000 placed, ceiling 28,000

Floorplan of DXB-LR
^^^^^^^^^^^^^^^^^^^

The requirements' 1.5:1 rectangle is ``dxb``'s slot in the released head-end. DXB-LR has an outline of its own, and it is stated here as a requirement of DXB-LR. The memories cannot be turned, since their pins are on M4, so their 166.6 um height sets the die's. A 1.5:1 outline around the same parts would need about 458 x 305 um, 140,000 against 93,000 um2, with about 190 um of empty rows beside each slice row. The layout check holds ``dxb_lr`` to its stated ratio of 2.72:1 within 0.5% and to every other rule of the top, and ``dxb`` and ``dxb_g2`` keep 1.5:1 (Blenheim-DXB design review, row 10.4).

The height is the memories' 166.6 um with 9.2 um of rows above and below, in whole rows of 0.27 um inside the core margin of 1.08 um, which gives 677 rows and 184.95 um. West to east the width holds the 11.88 um channel at the west edge, the two slices with their middle channel (2 x 126.36 + 11.88 = 264.6 um), a gap of 12 um, four memory pairs of 2 x 20.33 + 10 um with the wide-metal spacing of 0.072 um and a site between pairs, and the egress strip. The strip starts at 9.6 um and widens a site at a time until every bump pad lies inside the outline, since the bump grid moves with W/3. The outline is 502.524 x 184.950 um (2.72:1, 92,941.8 um2), and the layout check holds ``dxb_lr`` to 2.72:1 within 0.5%.

- Grade 1's 2 x 2 slice block is kept. Slices 0 and 1 form the north row and slices 2 and 3 the south row, mirrored about the x axis, so that every pin edge faces the band between the rows. The channels to the west edge and between the slices are 11.88 um, and the slices stand 1.08 um from the north and south edges.
- The band holds the ingress, the decoder, the broadcast, the rounding and the monitor keep-out, 24 x 24 um at (W/3, H/2). The carrier pins are on the west edge at the band.
- The eight memories stand upright (R0 or MY) in one row 12 um east of the slice block, in four face-to-face pairs (MY, then R0), ordered by x as memories 2, 3, 6, 7, 0, 1, 4, 5. The pairs of the eastern slices come first, nearest their drain pins. Each pair's pin edges face a 10 um channel, and the pairs stand back to back 0.072 um apart or more, the spacing of two wide M4 obstructions.
- The composite pins stand on the east edge beside the egress strip, over the memory row's height. The placer puts the egress and the memory controls where their paths are shortest, mostly in the rows above and below the memory row and in the band. Fences that held them in the channels and the strip kept clock and repair buffers out and broke the clock transition and setup (run r37), so none is set.
- ``clk_core``, ``rst_n``, ``scan_clk`` and the test pins are on the south edge in the slice block's middle channel, at about x = 144 um. Half the die's width, where ``dxb`` puts them, lies over slices 1 and 3 on DXB-LR and would lengthen the path to slice 0's ``scan_in[0]`` by about 110 um, where release 1.5 has +42.0 ps in sign-off (run r31).
- The cell that drives the slices' clock pins, the root of the tree, is fixed in the row nearest the middle of the four slices' clock pins, on the band's centre line west of the keep-out.
- The rows end at strap pairs from the first floorplan, with the core straps on M5 and M6 every 2.7 um. M7 straps run over everything and land on the slices' M6 pins. Bumps stand on the 50 um grid on M9 as on ``dxb``, less the four nearest the monitor.

Three risks are known before the first pass. The composite and write data cross up to about 200 um between the rounding, the memory channels and the egress. The top's tree spans about 500 um, while sign-off holds the top's port registers (ingress in the west, egress in the east) within 47 ps of the mean arrival and the released slice fixes the slices' insertion delay. Routes over the memories must use M5 to M7.

Memory power for IR is an estimate of 6.7 mW per 2048 x 39 under the virus run. It is release 1.5's 2.5 mW per 256 x 64 at three accesses a frame, times 4/3 for four accesses and times two for an access to the larger array. The 32 x 46 memories keep 1.2 mW. Every IR figure that rests on these is an estimate.

The first routed pass met every target (run r37): ``SIGNOFF PASS`` with +72.3 ps of setup and +11.9 ps of hold, 11.79% SLVT, 47.3 ps of skew through the hierarchy, 51.6 ps of clock transition, 1.041% of drop on the worst rail of the whole block at 1.25 times the virus power, and 0.567 mV along the worst rail piece with a clock cell. The top has 7,332 cells at synthesis and 14,728 on the final layout, at 67.2% utilization.

Freeze of DXB-LR
^^^^^^^^^^^^^^^^

The RTL of ``dxb_lr`` and its outline of 502.524 x 184.950 um are frozen at commit 003de17, after the routed pass of run r37 met setup and hold in sign-off in every mode and corner with 11.79% SLVT. The die area is 92,941.8 um2 and the final layout's utilization 67.2%. A later change to its RTL needs a reason from a report, a review or a failing test. Closure to the release bars changed neither.

DXB-LR closure stages
^^^^^^^^^^^^^^^^^^^^^

Release 3.0 lays out ``dxb_lr`` with the production stages that every released level has, after the stages of the first pass, and holds it to the margins of the released levels (Threshold stages and release margins). The RTL and outline stay as frozen; no RTL change was needed.

- Composite output registers. The 74 registers that drive ``m_axis_cmp_*`` stand in the egress strip, each in the row nearest its pin, with its output inverter and buffers beside it. Global placement starts with the registers placed by script and fixed; the placement stage puts the inverter and buffers into the gap left east of each register and fixes them after legalizing. No placement region marks the strip, which also holds the tree's leaves, the repair and hold buffers, spares and decap (Blenheim-DXB design review, row 11.3). The composite pins stand in the south half of the east edge (y = 21.1 to 105.5 um), and the registers lie 4.1 to 6.1 um from them. Release 3.0's stages give ``bist_en`` a quarter period in the flow, so that its wire to the registers is buffered without drawing the repair from other paths. bist mode times it at half the period (BIST enable stage).
- Clock tree at memories 4 and 5. Each memory's clock buffer joins the net one level above the register leaf nearest its clock pins. Memories 4 and 5 stand east of every register leaf, 50 to 61 um from the nearest, so their buffers stand midway between that leaf's driver and their pins, on the same net, and each net that takes memory buffers has its driver sized for them in the clock stage. The ECO stage's driver step-up finds nothing to do.
- Spares and decap. Stages ``spare`` and ``spare_final`` follow ``final`` with release 1.2's rules: a cluster of eleven spare kinds within 40 um of every placed cell, the memory channels and the strip included, the spare flops off the chains with every input tied, and decap largest first in the free sites, none in the keep-out. The distance governs and the share is reported: 32 clusters, 2.25% of the top's cells (run r39).
- Port reference. ``constraints/dxb_lr/port_reference.tcl`` names the top's register nearest the mean clock arrival of its own registers at SS in func on ``spare_final`` (row 9.3's rule), kept by name. The mode constraints, the threshold stages, flat timing and the hand-off SDC count the port budgets from it; sign-off keeps its own pick (Port reference; Blenheim-DXB design review, row 11.2).
- Threshold stages. ``vt_swap`` and ``vt_final`` follow ``spare_final`` with release 1.4's rule in every batch: 25 ps of setup, 50 ps on paths from or to a memory and between a port and its first register, 9 ps of hold, transition, capacitance and fanout, every mode at SS, TT and FF, the clock network left out. All eight 2048 x 39 memories take the memory margin (row 11.1). The cells between each composite register and its pin go to SLVT first and keep it, which holds the clock-to-out spread across the bus to 51.1 ps at SS. The slices are release 1.5's swapped views and are not swapped again.
- Release margins. Sign-off setup of at least +20 ps and hold of at least +9 ps in every mode and corner, flat setup and hold of the whole block of at least +15 and +9 ps against the reference register, 55 ps of clock transition at every clock-network pin, the top's own standard-cell leakage at SS at least 40% below run r37's layout (294.44 uW; row 11.4), and power caps of the derivative's own, its release figures plus 0.1%.

Run r39 built these stages and met every margin: sign-off setup +39.0 ps and hold +12.5 ps, flat +25.0 and +11.3 ps, 51.6 ps of clock transition (inside the slices, 48.7 ps at the top's own cells), the top's own leakage 98.17 uW at SS (66.7% below run r37's layout), 132.77 mW under the virus run at TT in sign-off and 143.40 mW for the whole block (35.7% and 32.6% over release 1.5's top), and 1.042% of drop on the worst rail of the whole block at 1.25 times the virus power.

Compact derivative DXB-C
~~~~~~~~~~~~~~~~~~~~~~~~

DXB-C is grade 1 for a cost-reduced head-end board: release 1.5's RTL, bench, clock, modes, ports and pin edges, laid out afresh from synthesis as two levels of their own, ``dxb_slice_c`` (module ``dxb_slice``) and ``dxb_c`` (module ``dxb``). It is not an ECO, and grade 1, grade 2 and DXB-LR stay as released. Its purpose is die area, so the slice is filled to 70% where grade 1's holds 54%. This is DXB-C's own requirement, stated here as row 10.4 did for DXB-LR's outline: a 70% slice shrinks the slice from 7,983.4 to 6,127.2 um2 and with it the top, while the layout check keeps ``dxb_slice`` and ``dxb_slice_g2`` at 54% (Blenheim-DXB design review, row 12.3). Every other requirement stands as written, and no limit is eased.

Outline of DXB-C
^^^^^^^^^^^^^^^^

The outlines follow from the floorplan's own terms (row 12.1).

- Slice. Grade 1's final slice holds 4,177 um2 of cells, taps and macros, so 70% needs a core of about 5,967 um2. The slice takes 201 whole rows of 0.27 um (54.27 um) and, at 2:1, 2,030 sites of 0.054 um (109.62 um), a core of 5,949 um2 inside a margin of 0.54 um, and a die of 110.70 x 55.35 um (6,127.2 um2). Its seven memories keep grade 1's row along the north edge with 14.04 um pin channels.
- Top channels. The three channels (west edge, between the slices, east edge) take the widest whole sites under 12 um less 0.1 um for the slices' snap to the M5 grid, 11.88 um. The width is 2 x 110.70 + 3 x 11.88 = 257.04 um. At 1.5:1 inside a core margin of 1.08 um the height is 627 whole rows, 171.45 um (1.4992:1, 44,069.5 um2, 20.5% below release 1.5's 55,434.3 um2). After the snap the channels are 11.856, 11.892 and 11.892 um.
- Band. The slices stand flush on the north and south die edges, where grade 1's stand 1.08 um off them, which gives a band of 171.45 - 2 x 55.35 = 60.75 um. The 42 um delay memories are centred in it, with 7.2 um of rows above and below them inside the halos of 1.08 um (release 1.5: 8.7 um). With grade 1's edge gap the band would be 58.59 um and the rows 6.1 um.
- Keep-out. The monitor keep-out is 24 x 24 um at (W/3, H/2) = (85.68, 85.725) um, x 73.68 to 97.68 um.
- Delay memories. Memories 0 and 1 stand as a facing pair west of the keep-out (x 30.94 to 72.56 um), where the band otherwise holds only the ingress, decoder and broadcast. Memories 4, 5, 2, 3, 6 and 7 stand east of it from x = 98.77 um, in facing pairs across 8.1 um pin channels, with the pairs 2 and 3 and 6 and 7 back to back. The 32.1 um that the east group leaves is split equally between the gap after memory 5 and the band's east end, so that the composite pins on the east edge face rows. The row pieces left between two facing memories are removed, so that each channel carries pin escape alone, and each memory's clock buffer stands in the rows above or below it. The order by x is 0, 1, 4, 5, 2, 3, 6, 7, as on grade 1.
- Pins. The carrier pins are on the west edge and the composite pins on the east edge within the band, ``clk_core`` and ``rst_n`` at the north centre and ``scan_clk`` and the test pins at the south centre. With the slices flush, the core's M5 straps reach the north and south edges, so the pins there keep 0.1 um clear of every strap pair.

The floorplan script stops on a channel, band or memory channel below these figures and on a bump pad outside the outline, rather than shrinking a channel (row 12.1, minor).

Floorplan trial
^^^^^^^^^^^^^^^

The memory arrangement was chosen by a trial before the slice outline was fixed (``make c-floorplan-trial``): release 1.5's top netlist placed in DXB-C's outline around the DXB-C slice's abstract, with the feed-rule grid in place, and globally routed with the router's 25% reserve, the strap tracks and the pin escape over the memory bodies counted. The first arrangement of the review, all eight memories east of the keep-out with four channels of 5.7 um, overflowed on 34 gcell edges in the strips below the memories. The pair west of the keep-out with 8.1 um channels left one track over on one edge, and the slices flush on the die edges also one (run r42). The last was taken. DXB-C's own netlist on it routes globally with no overflow after placement, one track over on one edge after the tree, and with no violation in detailed routing (run r43).

Power grid and bumps of DXB-C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rows end at strap pairs from the first floorplan on both levels (row 12.2). At 70% a slice rail carries about 1.35 times grade 1's current per um, so the slice's M5 and M6 straps stand every 2.16 um, as on grade 2's slice. The top's stand every 2.7 um, as on ``dxb_g2`` and ``dxb_lr``. M7 straps at 5.4 um land on the slices' M6 pins, and M8 and M9 carry power at 6 um as on grade 1.

Bumps stand on a 50 um grid with 20 um pads on M9, VDD and VSS in a checkerboard, minus the four sites nearest the monitor. Grade 1 anchors the grid's columns on the monitor. On DXB-C's 257.04 um width that leaves 46.4 um between the east edge and the last column, over the slices' banks. DXB-C centres its five columns across the die (x = 28.52 + 50k um, both margins 28.52 um), and the rows stay 25 um off the monitor's centre line (y = 10.725 + 50k um). This leaves 16 bumps, 8 a net (release 1.5: 10). The four sites left out are (78.52, 60.725), (128.52, 60.725), (78.52, 110.725) and (128.52, 110.725) um. Each bump is given to sign-off as the points every 4 um along its own net's M9 straps within its pad, and points beyond a strap's end are left out (225 points).

The grid was chosen by the flat whole-block IR analysis on the floorplan trial, with release 1.5's instance powers at their new places, before the slice outline was fixed (``make c-floorplan-ir``, row 12.4). At 1.25 times the virus power the centred grid read 1.056% on VDD and 1.087% on VSS, the grid anchored on the monitor 1.141% and 1.107%, both under the 3% rail limit and the 2% clock-cell limit (run r42). These figures rest on release 1.5's activity and the typical-only memory views and are estimates.

Targets of DXB-C
^^^^^^^^^^^^^^^^

DXB-C has its own target table (row 12.3). Part 2 of the derivative adds the release margins, the threshold stages and the caps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Slice
     - 2:1, 70% utilization within one point by the layout check's measure (standard cells, taps, spares and macros over the core, on the final layout before decap and fill)
   * - Top
     - 1.5:1, channels between the slices and to the die edges at most 12 um, die area at least 18% below release 1.5's 55,434.3 um2 (at most 45,456 um2)
   * - Clocks and modes
     - ``clk_core`` 1.0625 GHz, ``scan_clk`` 100 MHz asynchronous, modes func, shift and bist
   * - Timing
     - Setup in sign-off at SS, hold at SS and FF, 5% OCV, 30 and 10 ps of uncertainty, every mode. At part 2, +20 and +9 ps, and flat +15 and +9 ps against a named register
   * - Port budgets
     - Carrier input 375 ps, composite output 470 ps, test pins 50%
   * - SLVT share
     - At most 28% per level, and at most 20% at the freeze
   * - Clock
     - Skew at most 100 ps through the hierarchy, transition at most 60 ps at every clock-network pin (55 ps at part 2)
   * - Placement gate
     - Placed setup at SS in every mode, with scan flops, clock gates, OCV and uncertainty, at -47.1 ps or better (5% of the period)
   * - Pins and layers
     - Carrier west, composite east, test south. Slices M1 to M6, top M1 to M7, M8 and M9 power. The 24 x 24 um keep-out at (W/3, H/2) with no cells and no M1 to M4
   * - Bumps
     - 50 um pitch on M9 across the outline, minus the four nearest the monitor
   * - Static IR drop
     - At most 3% per rail and 2% at any clock cell at 1.25 times the virus power. At the virus power the slice's share at most 0.6% and the top's 1.8%, at clock cells 0.4% and 1.2%
   * - Feed rule
     - Every clock cell's rail piece fed from both ends, none over 1 mV along it at 1.25 times the virus power, after the clock stage and on the final layouts
   * - Test
     - Full scan, clock gating and memory BIST on the final netlists
   * - Function
     - Latency L + 14 = 54 for every route, throughput 56
   * - Spares and decap
     - As release 1.2, counted in the slice's 70%: slice every placed cell within 25 um of a cluster, top 40 um, decap in the free sites, none in the keep-out
   * - Power and leakage
     - Reported against release 1.5 as the derivative's own figures, and capped at part 2 from DXB-C's own release run plus 0.1%

Release 1.5's change bars do not carry over, since each compares a change with a start layout that DXB-C does not have: no IR figure above release 1.4's by more than 0.005% of the supply (``own-ir-release``), delay memory 5's clock buffer at or under 7.76 mV, power within 0.1% of 18.138, 97.867 and 108.12 mW, and the frozen, metal-only and threshold-only tables of releases 1.2 to 1.5. With 8 bumps a net in place of 10 at the same power, every IR figure also starts from another base.

Layout of DXB-C
^^^^^^^^^^^^^^^

Both levels run grade 1's stages from synthesis: ``floorplan``, ``swap``, ``global``, ``stitch``, ``place``, ``clock``, ``route``, ``eco``, ``final``, then release 1.2's ``spare`` and ``spare_final``. Spares enter after the final stage, at a stage of their own, once every cell is placed and no repair follows. The chains end on an ungated flop and the memory clock buffers fit in a row, as on grade 2. Grade 1's fixed placement density of 0.62 lies below the 67% that the slice's movable cells fill in its trimmed rows, at which the placer stops at once, so global placement takes its density from the rows that remain after trimming, the cells' share plus 0.10, and never below 0.62 (row 12.1, minor). A ``groute`` stage beside each level's chain routes the placed layout globally, to judge a floorplan before the tree.

Freeze of DXB-C
^^^^^^^^^^^^^^^

The first routed pass of both levels met every target of part 1 in sign-off (run r43): ``SIGNOFF PASS`` on ``dxb_slice_c`` with +34.3 ps of setup and +8.4 ps of hold, and on ``dxb_c`` with +23.6 and +12.4 ps, in every mode and corner, with 10.86% and 4.48% SLVT, the slice at 70.4% utilization, and the whole block's IR, clock-cell limit, shares and feed rule held. The outlines of DXB-C are frozen on that pass: ``dxb_slice_c`` 110.70 x 55.35 um (6,127.2 um2) and ``dxb_c`` 257.04 x 171.45 um (44,069.5 um2, 20.5% below release 1.5). The RTL is release 1.5's. The top's die-area goal in sign-off is the lock's 45,456 um2, which the frozen outline meets, and the slice's 70% is held by the layout check. Run r44 rebuilt both levels from a clean checkout of f3a0f09 byte for byte, with ``SIGNOFF PASS`` on all seven levels.

Power grid and IR drop
----------------------

Bumps form a checkerboard of VDD and VSS on a 50 um grid on M9, placed so that the monitor's centre is the centre of one grid square. With the centre at (95, 95) the sites are at x = 20, 70, 120, 170, 220, 270 and y = 20, 70, 120, 170 um, and every 20 um pad lies inside a 285 x 190 um outline. The four sites around the monitor, (70, 70), (120, 70), (70, 120) and (120, 120), are left out, so 20 bumps remain and each rail loses two. In sign-off each bump is a set of feed points on its own rail's M9 straps within its pad. A slice's grid is M1/M2 rails with M5 and M6 straps and M5 straps over every memory's M4 supply pins. Its M6 straps are its supply pins. The top adds M7 straps over everything, landing on the slices' M6, then M8 and M9 straps.

Static drop is linear in current, so the limit of 3% at 1.25 times virus power is 2.4% at virus power. It is shared as 1.8% for the top (bumps to every top cell and slice pin) and 0.6% for a slice (its pins to its cells). At clock buffers and clock gates the limit of 2% becomes 1.6% at virus power, shared as at most 1.2% for the top at its own clock cells and at the slice pins above the slices' clock cells, and at most 0.4% for a slice at its clock cells. A project script checks both shares at every clock cell. At the slices' clock cells it takes both levels' drop from the flat analysis below and counts as the top's share what that adds to the slice's own drop.

The top's analysis must see where each slice draws its current. Slice 0's memories line its north edge, near the bumps at y = 170 um, and its multipliers lie south of them, toward the missing bumps. A slice current spread evenly over its pins would move that current toward the good bumps and read low. We therefore analyse the hierarchy flat (``make own-ir-block``), against the specification's own limits of 3% per rail and 2% at clock cells at 1.25 times the virus power:

- One layout holds the top's cells and grid and each slice copy's cells and grid, placed and mirrored as the copy stands, so that the top's M7 vias land on the copies' M6 straps as they do in the GDS.
- Every cell and memory draws its own power. The activity is the virus window of the top's testbench run on both final netlists, at the sign-off period. Power is computed at TT, sign-off's power corner, with each level's final parasitics, each slice copy's read under its instance, and the memories draw the estimate below.
- Each bump is fed at the points on its own rail's M9 straps within its pad that sign-off also uses (``signoff/dxb.bumps.toml``), each a 2 x 2 um box at the supply voltage.
- The worst drop is reported for each rail over every cell and memory, and at every clock buffer, clock gate and the clock mux of both levels. The clock cells within half a bump pitch of the four missing bumps are also reported on their own.

The analysis is static and resistive. It leaves out decoupling, the package and the bumps' own resistance, and the fill and tap cells, which draw no current. The sheet resistance of each metal is the platform's resistance per um at minimum width, and M8 and M9, for which the platform gives none, take M7's. The per-level shares above still apply, and sign-off and the project's clock-cell check hold each level to them.

Memory power for IR is the estimate of 1.2 mW per 32 x 46 and 2.5 mW per 256 x 64, in place of the kit view's placeholder energy. Every IR figure that rests on it is an estimate.

The virus load is the testbench run ``test=virus``: every route enabled at full scale and maximum gain, NCO phasors toggling every sample, every remote at a non-zero delay. It checks every output sample against the model and gives the activity for power.

Verification
------------

The reference model (model/) implements this specification and the interface document frame by frame and is the testbench's scoreboard. The self-checking testbench drives the top and checks every output beat, the latency of every output frame and the status bytes. Its runs are listed in the test plan (Top-level testbench, Runs). The project's own scripts cover scan shift through every chain, the four-state reset simulation, flat timing and skew across the hierarchy, clock transition at every corner, SLVT share, IR drop at clock cells and the floorplan targets.

Revisions
---------

Revision 1.1 adds remote mute, which lets a head-end silence the downlink of one remote, for example one in maintenance or with its link down, without touching its routes, its delay or any other remote and without a page swap. The port behaviour is revision 1.1 of the Blenheim-DXB interface (Remote mute). Only the top changes. The decoder takes opcode 4 as the mute write, the frame queue carries it, and the egress holds the mask, zeroes the muted halves of each beat and reports the mask in status bytes 6 and 7 (Configuration decoder, Remote mute). The slice, the delay unit and the signal processing are unchanged.

The change as first proposed wrote a shadow mask that went live at the next swap. A review of it found three faults in the function, each now fixed (Blenheim-DXB design review, rows 3.1 to 3.3):

- A mask switched by swaps forces a swap to mute one remote, which brings the shadow page's routes and delays live and restarts every NCO phase, and the next swap unmutes the remote. The mask now has one copy outside the pages.
- A mask stored by the decoder reaches the four output frames still in flight. The write now rides with its frame's record to the egress.
- The release 1.0 bench expects opcode 4 to be rejected, and its model has no mask. The interface, this specification, the model and the bench change with the RTL.

Revision 1.2 adds spare cells and decap to both levels (Spare cells, Decap and fill). It changes no function, no port and no RTL. A review of the change as first proposed found five faults, each now fixed (Blenheim-DXB design review, rows 4.1 to 4.5):

- The slice's views of release 1.0 are kept apart for the rebuilt release 1.0 and 1.1 tops, and the release 1.1 start is checked by full hashes.
- The slice's cluster count comes from the room under 54%, not from a share of its cells.
- Spare flops stay off the chains with every input tied, and the scan check names them.
- Spare clocks are tied, so the port budgets' reference registers stay those of release 1.1.
- The bench arms a memory fault for one memory test at a time, so that each slice's memories are tested alone.

Revision 1.3 adds a configuration lock. A corrupted packet that passes the 6-bit check, about one in 64, could otherwise rewrite a route or a delay or swap the pages of a block in service. The port behaviour is revision 1.3 of the Blenheim-DXB interface (Configuration lock). Only the decoder changes: opcode 5 becomes the lock write, reason 6 rejects route-table writes, delay writes and swaps while locked, and the reserved opcodes are 6 to 15 (Configuration decoder, Configuration lock). Mute writes are still accepted while locked. The slice, the frame queue, the egress and the status bytes do not change, and no status bit shows the lock.

Revision 1.4 recovers leakage by swapping standard cells of both levels' routed layouts to higher thresholds (Release 1.4 threshold swaps). It changes no function, port, pin or outline, and nothing that the Blenheim-DXB interface describes. A review of the change as first proposed found five faults, each now fixed (Blenheim-DXB design review, rows 6.1 to 6.5):

- The slice's port cells are judged in the flat design under the top before the slice's views are written.
- Release 1.2's slice views are kept in a folder of their own, and only the release 1.4 top reads the new ones.
- Flop swaps are treated as a clock change, and hold keeps +9 ps everywhere.
- Transition, capacitance and fanout are in each batch's rule.
- The GDS comparison covers both levels by layer and by placed instance.

Revision 1.5 adds second feeds to supply rails of the top that were fed from one end (Release 1.5 supply feeds), and the floorplan section gives the rule for later floorplans. It changes no cell, signal wire, function, port, pin or outline, and nothing that the Blenheim-DXB interface describes. A review of the change as first proposed found four faults, each now fixed (Blenheim-DXB design review, rows 7.1 to 7.4):

- A feed reaches a strap of its own net on M4, under the other net's strap, with its V4 under its own strap only, and its pads meet the minimum area.
- Sign-off's frozen table keeps every routing and via layer and excepts the two supply nets by name.
- The GDS is compared cell by cell against each cell's own feed boxes, and release 1.4's layouts are checked by hash.
- The survey and its bar are at 1.25 times the virus power, with the feed stack in the model, and ends near the bar are judged by sign-off's pin voltages.

Revision 2.0 adds a second speed grade at 1.2 GHz (Speed grade 2), implemented afresh from release 1.5's RTL, which it does not change, and the rate table that limits its carriers to 149.985 MS/s. Grade 1 stays as released. Grade 2 is released with its threshold stages, release margins and hand-off views (Threshold stages and release margins, Port reference). A review of the change as first proposed found five faults, each now fixed (Blenheim-DXB design review, rows 8.1 to 8.5):

- Release 1.5 is held to its hashes before anything else, and grade 2's settings stand apart from grade 1's.
- Levers and the decision to restructure are judged after the clock stage and confirmed in sign-off.
- The freeze waits for a routed pass that meets timing in sign-off with SLVT at or below 20% per level.
- The strap pitch of each level is set from the 1.2 GHz currents, and the rails are surveyed after the clock stage and on the final layouts.
- A 150.000 MS/s source must be locked to the reference of ``clk_core``.

A review of grade 2's closure as first proposed found three faults, each now fixed (Blenheim-DXB design review, rows 9.1 to 9.3):

- The slice's views before its swaps are kept apart, so the slice's swaps do not rebuild the top that closure fixed.
- The threshold stages' port guards follow the module, and ``vt_final`` fails on a missing judgment or guard.
- Flat timing and the hand-off count the port budgets from one named register, and flat timing runs on the swapped netlists before the views are written.

Revision 3.0 adds the long-reach derivative DXB-LR (Long-reach derivative DXB-LR), a top of its own, ``dxb_lr``, around release 1.5's slices with a per-remote delay of up to 1023 samples. Its port behaviour is revision 3.0 of the Blenheim-DXB interface (Differences of dxb_lr). ``dxb`` and ``dxb_g2`` do not change. A review of the change as first proposed found four faults, each now fixed (Blenheim-DXB design review, rows 10.1 to 10.4):

- The delay memories are not cleared, and a frame counter forces zero while ``n < D``, so beats are taken from edge 260. The delay field ``[21:12]`` and the longer memory test are the derivative's two differences at the ports.
- The BIST length and limit, the watchdog and the fault runs are parameters of the bench.
- ``dxb_lr`` has its own package and files for every unit that changes, and no file on a release list is edited.
- The outline of about 2.72:1 is a requirement of DXB-LR's own, and 1.5:1 stays ``dxb``'s slot.

Release 3.0 takes DXB-LR to the release margins with spares and decap, threshold stages, a named port reference, the composite output registers beside their pins and a tree rule for delay memories 4 and 5 (DXB-LR closure stages), and hands off its views. A review of the closure as first proposed found four faults, each now fixed (Blenheim-DXB design review, rows 11.1 to 11.4):

- The threshold stages and the leakage report find every kit memory that the project uses, and the port margin covers ``dxb_lr``.
- A named port reference, picked on the layout after the spares, serves the threshold stages, flat timing and the hand-off SDC.
- The output registers are placed by script and fixed, with no placement region.
- The leakage target counts from run r37's layout as measured on a clean rebuild of it, a figure committed with its run.

Revision 4.0, part 1, adds the compact derivative DXB-C (Compact derivative DXB-C): grade 1's RTL laid out afresh as ``dxb_slice_c`` and ``dxb_c``, the slice at 70% utilization and the top 20.5% smaller than release 1.5's, with targets of its own and outlines frozen on its first routed pass. No port behaviour and no released level changes. A review of the change as first proposed found five faults, each now fixed (Blenheim-DXB design review, rows 12.1 to 12.5):

- The outline, band, rows and channels follow from the floorplan's terms, and a floorplan trial chose the memory arrangement: memories 0 and 1 west of the keep-out, the slices flush on the die edges.
- The slice's straps stand every 2.16 um and the top's every 2.7 um from the first floorplan, with rows ending at strap pairs.
- DXB-C has its own target table, and release 1.5's change bars do not carry over.
- The bump columns are centred across the die, chosen by a whole-block IR analysis of the floorplan before the slice outline was fixed.
- The top's die-area goal of 45,456 um2 is locked from the start, and the slice's 70% is held by the layout check.
