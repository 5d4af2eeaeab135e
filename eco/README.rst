Stream-loss change
==================

Release 1.1 adds the stream-loss function of *Interface*, section Stream loss, to the layout of release 1.0.1 as a change in metal on that layout's spare cells. The RTL and the flow scripts of 1.0.1 stay frozen, so that make still rebuilds the 1.0.1 database. This folder holds the RTL patch and the bench patch, which make applies to a copy of the sources, and the ECO script that edits the routed database. The change adds four registers of 18 flip-flops in all and about 90 gates, and it alters one existing cone, the blank condition of the scan sequencer.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 16 12 7 7 30 28

   * - Register
     - Module
     - Bits
     - Reset
     - Clock
     - Loads
   * - ``timeout``
     - ``scan_seq`` (``stream_loss``)
     - 8
     - 0
     - ``clk_root``, ungated, a leaf of its own
     - With ``brightness``, when a scan settings packet commits
   * - ``missed``
     - ``scan_seq``
     - 8
     - 0
     - ``clk_root``, ungated
     - At each display refresh boundary
   * - ``frame_seen``
     - ``scan_seq``
     - 1
     - 0
     - ``clk_root``, ungated
     - Every cycle
   * - ``stream_lost``
     - ``scan_seq``
     - 1
     - 0
     - ``clk_root``, ungated
     - Every cycle

The four registers stand in a new module ``stream_loss`` inside the sequencer (``eco/rtl.patch``). ``cfg_regs`` only passes out the load enable of ``brightness`` (``settings_load``) and settings bits ``[15:8]`` of staging entry 0 (``settings_high``), so the timeout loads on the same ``clk_core`` edge as ``brightness``. While the configuration unit's clock is stopped, the enable and the staging bits hold, so a repeated load gives the same value. All new flip-flops are thus on one clock kind, and the brightness leaf, which has 8 sinks, takes none of them. ``timeout`` is *T* of *Interface* and ``missed`` is *M*. ``frame_seen`` records a pending swap since the last display refresh boundary, and ``stream_lost`` is the loss. All four are reset by ``rst_n`` of their module, which is the core reset ``core_rst_n``, and by nothing else, so a packet-path reset leaves them as they are.

``clk_root`` of the sequencer is ``clk_core_root``, the output of ``u_clock_ctrl.u_core_mux`` with no gate behind it. It already clocks ``correct_on``, ``shift_on``, ``swap_ok``, ``commit_ok`` and ``pending_width``. In the netlist it is the net ``_00691_``, and the clock tree names its leaves ``clknet_leaf_N__00691_``. The flag must sample the pending swap in every cycle, because a swap made while the display is blanked is pending for one cycle only, and the frame-write gate opens for frame traffic but not for boundaries. The timer gate is open at every boundary, since a boundary falls on the last cycle of an ``sh_clk`` period, so ``missed`` and ``stream_lost`` could use it. They stay on the ungated branch with the flag, which keeps one kind of clock connection for the sequencer's new flip-flops.

Logic
-----

In the sequencer::

   clear       = frame_seen | swap_pending
   missed_next = clear ? 0 : (missed == 255 ? 255 : missed + 1)
   would_set   = timeout != 0 && missed_next >= timeout
   would_keep  = timeout != 0 && !clear
   lost_next   = display_boundary ? (would_set | (would_keep & stream_lost)) : stream_lost
   blank_any   = blank_request | lost_next

   frame_seen  <= !display_boundary && clear
   missed      <= display_boundary ? missed_next : missed
   stream_lost <= lost_next

with the timeout loaded from the configuration unit's ``brightness`` enable::

   settings_load = !packet_abort && commit_type == SCAN
   timeout     <= settings_load ? staging[0][15:8] : timeout

``would_set`` is the loss rule with *T* and *M* as they stand after the boundary. ``would_keep`` holds a loss until *M* or *T* is 0, since ``missed_next`` is 0 exactly when ``clear`` is set. The pending swap of each cycle counts for one boundary only: ``frame_seen`` gathers the cycles after a boundary, and ``clear`` adds the cycle that ends at the next one. Because ``timeout`` loads on the same edge as ``brightness``, a settings packet whose commit meets the boundary's edge gives the old *T* and the old brightness to that boundary and both new values to the next.

The blank condition of the sequencer (the ``always_comb`` block that forms ``correct_on_next`` and ``shift_on_next``) reads ``blank_any`` instead of ``blank_request`` in both branches. The display therefore blanks at the boundary where the loss is found, as it does for a display control blank set before that boundary. At a correction refresh boundary ``lost_next`` equals ``stream_lost``, so an unblank waits for the loss to end. ``swap_ok`` and ``window_busy`` take ``correct_on_next`` as before, so a swap during a loss is made at once and no window opens. Nothing else changes.

``cfg_regs`` gains the outputs ``settings_load`` and ``settings_high[7:0]``, and ``scan_seq`` gains these and ``swap_pending`` as inputs, all wired in ``coquina_sfmt``. The register names and clocks above bind the patch, because equivalence compares the ECO netlist with the patched RTL register by register.

Signals tapped
--------------

Net names below come from synthesis of the frozen RTL (``make synth``), which the 1.0.1 layout starts from. Placement repair rebuffers and restructures some of these nets, so the ECO script finds each one by its function and checks it before use. Each net below is present under its name in the 1.0.1 routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Signal
     - RTL
     - Netlist
   * - Display boundary
     - ``u_scan_seq.display_boundary``, which includes ``period_last``
     - ``_18312_``, output of the NOR2 ``_37985_``, read by the cones of ``correct_on``, ``shift_on`` and ``swap_ok``
   * - Pending swap
     - ``u_pix_map.swap_pending``
     - Q of that register (fw region), which also drives status flag 4 and a scan link
   * - Blank request
     - ``u_cfg_regs.blank_request``
     - Q net ``_00143_`` of that register, mapped with inverted polarity, so it carries ``!blank_request``
   * - Settings word ``[15:8]``
     - ``u_cfg_regs.g_staging[0].entry_data[15:8]``
     - Q of those eight registers
   * - Load enable of ``timeout``
     - ``!packet_abort && commit_type == SCAN``, the enable of ``brightness``
     - ``_20200_``, output of the AND2 ``_39873_``
   * - Core reset
     - ``core_rst_n``
     - RESET_B net of a core reset buffer with free pins beside the groups (see Placement and clocks), never a net of the dispatch registers, which is the packet-path reset
   * - Scan enable
     - ``scan_en``
     - An SCE net with free pins beside the groups

Release 1.0 ignored settings bits ``[15:8]``, but synthesis keeps their eight staging registers, because entry 0 also stages gain packets and the gain write data reads every bit of every entry. The register record lists all 30 bits of entry 0 as kept. Should a later database lack them, the same bits stand in the dispatch word ``u_pkt_dispatch.out_word[15:8]`` only while the payload waits there, one cycle before the commit. ``timeout`` would then load on the configuration unit's take of that word, one edge ahead of ``brightness``, for about four more gates, and the two values of one packet could then take effect at different boundaries.

The inverted blank request reaches the sequencer at two pins: B1 of the A21O ``_40038_``, which feeds ``correct_on_next`` and through it ``swap_ok`` and ``window_busy``, and B of the NAND3 ``_40043_``, which feeds ``shift_on``. These two loads move to a new net that carries ``!blank_any``, formed as ``_00143_ & !lost_next``. The inverter ``_40036_``, which feeds the register's own hold logic in the configuration unit, and the scan link stay on the old net. After placement the old net passes a repair buffer on its way of about 1.3 mm to the sequencer, so the two loads are found below that buffer.

Placement and clocks
--------------------

The figures in this section are measured on the 1.0.1 routed database. Distances are taken from the centre of the nearest group of a cluster.

The flow places six spare groups around the median place of the sequencer's refresh and blanking control (1283, 336 um), at the south mouth of channel V1, and four around that of the configuration registers (470, 1542 um). The window buffer is left out of the sequencer's median, so the six groups stand beside the cells that the change taps in the south.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tap (place in um)
     - From the six groups
     - From the four groups
   * - ``display_boundary``, NOR2 ``_37985_`` (1229, 393)
     - 42
     - 1,326
   * - Blank cone, ``_40038_`` and ``_40043_`` (1227, 420), ``correct_on`` (1210, 420)
     - 49 to 66
     - 1,294 to 1,305
   * - ``u_pix_map.swap_pending`` (430, 1232)
     - 1,189
     - 253
   * - Staging entry 0, bits ``[15:8]``
     - 1,172 to 1,528
     - 38 to 234
   * - Load enable ``_20200_``, AND2 ``_39873_`` (418, 1251)
     - 1,210
     - 237
   * - Ungated leaf ``clknet_leaf_25__00691_``, driver (1238, 389)
     - 32
     - 1,335

The inverted blank request is tapped below its repair buffer ``rebuffer6314``, on the net ``net6314`` whose only loads are the two pins of the blank cone, so the gate that forms ``!blank_any`` stands beside the cone. ``swap_pending`` lies 91 um from grid group ``spare_g16`` (461, 1146) in the west corridor. Grid group ``spare_g11`` is now the group in the south strip at (1516, 26), 490 um from the blank cone, and the change does not use it.

.. list-table::
   :header-rows: 1
   :widths: 24 36 18 22

   * - Groups
     - Cells of the change
     - Mapped size
     - Clock
   * - Four beside the configuration unit
     - ``timeout`` and its load multiplexers
     - 8 flip-flops, 8 MUX2, 2 ``buf_2``
     - New cfg leaf
   * - Six beside the sequencer's control
     - ``missed``, ``frame_seen``, ``stream_lost``, ``clear``, ``missed_next``, ``would_set``, ``would_keep``, ``lost_next`` and the gate that forms ``!blank_any``
     - 10 flip-flops, about 83 gates, 2 ``buf_2``
     - Leaf 25 and a new ungated leaf
   * - ``spare_g16`` and ``spare_g13``
     - Repeaters of the long nets
     - 18 cells
     - None

The sequencer's part is the 79 gates of the sketch's mapping (19 NAND2, 18 NOR2, 14 inverters, 17 AOI21, 6 MUX2 and 5 XOR2) and about four for the loss flag, against 24, 30, 18, 18, 18 and 6 in the six groups. At most one AOI21 is left over, so a mapping that needs more must be rewritten onto the other types.

Nine nets run more than 1 mm: ``timeout[7:0]``, about 2.0 mm each from the four groups to the six, and ``swap_pending``, about 1.7 mm. Every other net of the change stays within 250 um. The frame banks block Metal1 to Metal4 and the change may use Metal1 to Metal3 only. The nine nets run down the west corridor on Metal2 and east through the packet area on Metal3, clear of every macro. Across the corridor the layout uses at most 100 of its 1,000 Metal2 tracks, and across the packet area at most 15 of its 1,023 Metal3 tracks. Channel V1 has room as well (at most 52 of its 125 Metal2 tracks are used) but no spare group on the way. At 0.17 to 0.18 fF/um a net of 2 mm carries about 0.35 pF, above the 0.3 pF limit of every spare output, so each long net takes a repeater in ``spare_g16`` and another in ``spare_g13`` (458, 588), both on the corridor. The two ``buf_2`` cells carry ``swap_pending``, which is tapped beside its register through the first of them. The six inverters and ten NOR2 cells, each NOR2 with one input left on its tie, carry the eight bits of ``timeout``, one inverting stage in each group.

Every clock, reset and signal net that the change loads must stay within the Liberty fanout limit of 8. In the 1.0.1 layout the following nets decide the connections.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Net
     - Loads
     - Use
   * - ``clknet_leaf_25__00691_``, ungated leaf of ``correct_on`` and ``shift_on``
     - 5
     - ``frame_seen`` and ``stream_lost``
   * - ``clknet_leaf_29__00691_`` and ``clknet_leaf_30__00691_``, the other ungated leaves in reach
     - 6 and 8
     - None
   * - ``clknet_12_6__f__00691_``, above leaves 29 and 30
     - 2
     - A spare ``buf_2`` of the six groups, as the leaf of ``missed[7:0]``
   * - ``clknet_leaf_28__00794_``, leaf of ``brightness``
     - 8
     - None
   * - ``clknet_7_1__f__00794_``, above cfg leaves 33 to 36
     - 4
     - A spare ``buf_2`` of the four groups, as the leaf of ``timeout[7:0]``
   * - ``net13896`` and ``net10865``, core reset of ``correct_on`` and of ``brightness``
     - 8 each
     - None
   * - ``net10220``, ``net10835``, ``net9526`` and ``net10558``, core reset within 120 um of the six groups
     - 4, 5, 6 and 6
     - Reset of the ten flip-flops of the sequencer's part (11 free pins)
   * - ``net10329``, ``net9562``, ``net9477`` and ``net9379``, core reset within 20 um of the four groups
     - 4, 4, 6 and 6
     - Reset of ``timeout`` (12 free pins)
   * - ``_18312_``, ``display_boundary``
     - 5
     - Its new loads, through a spare ``buf_2``
   * - ``_20200_``, load enable of ``timeout``
     - 1
     - The eight multiplexers, through a spare ``buf_2``

The configuration leaves within 130 um of the four groups drive only leaf gates, whose clock pins are balanced early by the gated branch behind them, so a flip-flop hung on one of them would arrive early. The two new leaves add one ``buf_2`` stage to their branch, and insertion and skew are measured on the ECO layout. Should the sequencer's new leaf miss skew, ``missed`` and ``stream_lost`` can move to the leaves of the timer gate beside the six groups (``clknet_leaf_0__00697_`` to ``clknet_leaf_5__00697_``, 15 free pins), because they change only at a display refresh boundary and the timer gate is open at every one. Their clock in the RTL patch then changes with them. The scan enable nets beside both clusters have free pins, for example ``net4411`` and ``net4172`` beside the six groups and ``net12324`` and ``net13995`` beside the four.

Size
----

Mapped onto the spare types alone, as the spare-cell fit maps the sketch of the change, the three parts take 18 flip-flops and 91 gates. The sketch takes 18 and 94. The registers are the same. The sketch also takes a frame-end strobe beside the pending swap, which adds nothing because every frame end that requests a swap sets the pending swap. It also ORs its registered loss into the blank, which would blank one refresh late. Written as one module, the change maps to 89 to 101 gates depending on how the compare is written.

The new flip-flops change the figures of the own checks slightly. Ten of them are on the ungated branch, so the share of ``clk_core`` flops behind regional gates falls from 97.5% to 97.4% (9,366 of 9,612) and standby power rises by their clock load.

Scan
----

Each new flip-flop is a spare ``sg13g2_sdfrbpq_1`` whose SCE, SCD, CLK and RESET_B are tied off. The ECO connects SCE to ``scan_en`` and links SCD and Q into the chain that passes its group, between two flip-flops of that chain. A new flip-flop never becomes a chain's last flip-flop, because each chain ends on the status flag that drives ``scan_out``. All new flip-flops are ``clk_core`` flops, so they join chains 0 to 6 and need no lockup latch. The chains grow by 18 flip-flops in all. Chain 0 passes both the six groups and the sequencer's control (its flip-flops 265 to 388, among them ``correct_on`` and ``swap_ok``, lie within 120 um of the groups), so the ten flip-flops of the sequencer's part join it and it grows from 1,371 to 1,381, which sets the shift length. The eight of ``timeout`` join one of chains 2 to 5, which pass the four groups. No chain ends beside either cluster. The scan-shift check and the integration notes take the new lengths from the ECO layout. Each new link joins two leaves of different arrival, so its hold in shift mode is checked, and a link that misses is reordered or given a spare buffer, since the ECO adds no base cell.

Counting window
---------------

The window of *Interface*, section Stream loss, follows from the path of a frame end packet that is not held. Edges are rising ``clk_core`` edges at the ports, counted after the rising ``clk_rx`` edge that takes the ``tlast`` beat.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edge
   * - The next ``clk_rx`` edge, 16 ns later, writes the FIFO word and its Gray write pointer.
     - Between edges 1 and 3
   * - The first stage of the pointer synchronizer takes the new pointer (edge *c*).
     - 2 to 4
   * - The second stage takes it, then the read side's own register, and the FIFO is no longer empty.
     - *c* + 1, *c* + 2
   * - Dispatch loads the header.
     - *c* + 3
   * - The mapper takes it and sets ``swap_pending``, one edge later when the dispatch must first open the frame-write gate or when the header waits for the commit of a configuration packet just before it.
     - *c* + 4 to *c* + 6, that is 6 to 9
   * - ``frame_seen`` and ``clear`` see the pending swap.
     - From the next edge on

The sequencer's boundary edge leads the boundary at the ports by 8 edges, the two ``sh_clk`` periods of the output pipeline. A pending swap set on edge *e* therefore counts for a boundary at the ports that is edge *e* + 9 or later. With *e* from 6 to 9, a boundary on edge 18 or later always takes the frame end, one on edge 14 or earlier never does, and edges 15 to 17 may go either way.

The spread of *c* covers the clock crossing. The first edge after the write at the ports is the 2nd or the 3rd. Insertion delay is 2.07 to 2.43 ns for ``clk_core`` and 1.17 to 1.26 ns for ``clk_rx`` at the slow corner, so the stage can take the pointer on the edge before the write when that edge falls within about 1 ns of it. A pointer that arrives late within its bound of 8.0 ns, or a metastable first stage that resolves to the old value, moves the take one edge later. A simulation of the frozen RTL with no clock delay, with 200 frame ends alone and 900 after pixel packets at random phases, set ``swap_pending`` on edge 7 or 8, and on edge 7 after pixel packets.

A scan settings packet takes the same path to the configuration unit, which commits on edge *c* + 4 and loads ``brightness`` and ``timeout`` on edge *c* + 5, or one edge later when its header still waits in the dispatch for the configuration gate, that is 7 to 9. *T* then takes effect at a boundary on edge 18 or later and never at one on edge 15 or earlier, which lies within the same window. The simulation loaded ``brightness`` on edge 8 in 300 packets alone, and on edge 8 or 9 behind one display control packet.

The edge after *c* counts only from the moment the dispatch is free. The configuration unit needs two cycles for each display control packet, its take and the cycle in which the next header waits for the commit, while the stream can deliver one every ``clk_rx`` cycle. A burst of them therefore leaves the packets behind it waiting in the FIFO. In the same simulation, with 500 packets a case, a frame end directly behind 4, 8, 16 and 40 display control packets set ``swap_pending`` on edge 9 or 10, 10 or 11, 13 or 14, and 21 or 22. Behind 40 of them and 25 pixel beats it was edge 8 or 9, and behind 40 of them and 31 pixel beats, or a gap of 40 ``clk_rx`` cycles, edge 7 or 8 as alone. *Interface* therefore counts a packet as held when a display control packet was taken in the 32 ``clk_rx`` cycles before its ``tlast`` beat. A single display control packet directly before the frame end gave edge 8.

Status flag 4 is launched by a register that samples ``swap_pending`` at every edge, so the flag in the cycle that begins at edge *y* shows the value that ``clear`` and ``frame_seen`` see at edge *y*. A cycle from the one that begins 7 edges before the previous boundary at the ports through the one that begins 8 edges before this boundary counts for this boundary, as *Interface* states.

After a core reset the synchronizer releases ``core_rst_n`` on the 2nd or 3rd edge after ``rst_core_n`` rises, the first ``sh_clk`` period ends 4 edges later, and the sequencer's first display refresh boundary follows after 28,800 cycles. At the ports it is the 28,810th or 28,811th edge, which the simulation showed for the 2nd-edge case.

Bench
-----

The bench of release 1.0.1 stays as it is in ``tb/`` and ``model/``. Its changes for release 1.1 are ``bench.patch``, which ``make eco-src`` applies before ``rtl.patch`` to the copy in ``build/eco/src``. The existing runs wrote random bits into settings ``[15:8]``, which release 1.1 reads as *T*. The patch sets these bits to zero and leaves the rest of the stimulus of the existing runs as it was.

The reference model takes *T* from each good scan settings packet and notes every frame end that requests a swap, each with the ``clk_core`` edge of its ``tlast`` beat. Display refresh boundaries lie on a grid of 28,800 edges that starts 28,810 or 28,811 edges after the core reset release, and the first boundary that the display shows fixes the phase. *M* follows status flag 4 cycle by cycle, as *Interface* defines it. The counting window decides the boundary at which a new *T* takes effect. It is also checked against flag 4 for every frame end that is not held, while *T* is not 0: a boundary 18 or more edges after ``tlast`` must take the frame end, and one 14 or fewer edges after must not. A packet counts as held as *Interface* states, and also within 64 edges of a frame end or a gamma or gain packet before it and within 2,000 edges of either reset, because the derivation of the window does not cover those cases. Where the window or the phase leaves more than one outcome, the model keeps every state that fits and drops those that the display contradicts (shifting after a boundary, a stop, a correction window at row time 7), so either outcome is accepted inside the window and only the stated one outside it.

The sign-off bench check allows 12 runs and release 1.0.1 has 11, so the new cases share one run, ``+test=stream_loss +seed=12``, of 19 refreshes. Each case prints a line ``case NAME:`` with what it checked.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Checks
   * - ``t_lowered``
     - With *T* = 8 the display stays on. *T* lowered to 1 with *M* = 2 blanks the display at the boundary where it takes effect.
   * - ``t_changed``
     - *T* raised to 255 during the loss keeps it. *T* = 0 ends it.
   * - ``damaged``
     - A pixel packet with ``tuser`` and its frame end during the loss leave *M* and the loss.
   * - ``rx_reset``
     - A ``clk_rx`` reset during the loss keeps *T*, *M* and the loss. The frame end behind it only clears the damage mark.
   * - ``control``
     - An unblank during the loss leaves the display dark, with no correction window. A blank during the loss keeps the display dark after *T* = 0 ends the loss, until an unblank.
   * - ``t_zero``
     - At *T* = 0 the display returns and shifts with *M* = 6 and 7.
   * - ``back_to_back``
     - At *T* = 1 a frame follows a frame end at once, and its frame end waits behind the pending swap. The display does not blank at the two boundaries that follow.
   * - ``window_edges``
     - Lone frame ends at *T* = 1, with no pixel traffic and no display control packet before them. One taken 18 edges before a boundary keeps the display on, and one taken 14 edges before does not. One taken 15 to 17 edges before a boundary at *T* = 0 is reported with the boundary it counted for.
   * - ``loss_t1``
     - *T* = 1 blanks the display at the first boundary after the last one that cleared *M*.
   * - ``control_burst``
     - A frame end taken 18 edges before a boundary directly behind 8 display control packets, one a ``clk_rx`` cycle, with *T* = 2. It is held, so the bench accepts it at that boundary or the next, and the display stays on. The next boundary must clear *M*, and *T* = 1 keeps the display on there. ``+control_burst=N`` sets the number of display control packets.
   * - ``recovery``
     - A frame end during the loss ends it at the next boundary. The correction window of row 0 opens at row time 7 and shifting starts at the next boundary, with the frame of that frame end.
   * - ``loss_t2``
     - *T* = 2 blanks the display at the second boundary after the last one that cleared *M*.
   * - ``blanked_pins``
     - The blanked-display check runs in every cycle of each loss.
   * - ``core_reset``
     - *T* = 1 is loaded during the loss, then the core is reset. After an unblank the display shifts from the first boundary, so *T*, *M* and the loss were cleared.

The bench picks the ``clk_rx`` edge that takes a lone frame end from the clock phases of the run, and the frame end of ``control_burst`` in the same way. Where no ``clk_rx`` edge falls in the ``clk_core`` period that gives 14 or 18 edges, it takes 13 or 19 and the case line says so. All runs so far, on the RTL and on both netlists, got 14, 16 and 18. The phase moves by a third of a ``clk_core`` period each refresh, so a case added before the lone frame end at 14 edges must leave it on a refresh that still gives 14. The two refreshes of ``control_burst`` do, and three would give 13.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Result
     - Time
   * - Bench, 12 runs, patched RTL
     - pass
     - 27.2 s with ``control_burst``, of which the new run 5.9 s
   * - Coverage
     - lines 100%, branches 326 of 327
     -
   * - Gate-level simulation, synthesis and layout netlists, four starts each
     - 24 of 24 pass, before ``control_burst`` was added
     -
   * - Mutants, sign-off draw
     - 26 of 30 and 19 of 20 caught, both mutants in the change's logic among them
     -
   * - ``+test=stream_loss`` on the RTL of release 1.0.1
     - fails in every case that expects a loss
     -

The bench time depends on the load of the machine, and three sign-off runs of the same bench gave 35.4 to 38.4 s, with 6.1 to 8.9 s for the new run. The margin to the 40 s of the bench check is small, so a further case needs time taken from another. ``control_burst`` adds two refreshes, 554 us of simulated time. With it, the sign-off's bench, coverage and mutants checks at commit 3e08a62 passed with the bench at 27.2 s, of which the new run 5.9 s, lines 100%, branches 326 of 327, and mutants 26 of 30 and 19 of 20 caught. The same checks without the case took 36.3 s for the bench on a busier machine. Run back to back on one core, the twelve runs took 24.7 to 25.8 s without the case and 24.7 to 27.4 s with it, and the new run 5.3 to 5.5 s and 5.9 to 6.0 s.

The hold of *M* at 255 is not reached at the ports. It shows only after 256 refreshes without a swap, 7.4 million cycles, and the bench runs at about 15 us a cycle in the sign-off simulator, so it would take over 100 s. ``make eco-hold-255`` checks it on the change's module alone, with a boundary every fourth cycle: 300 boundaries without a swap and then *T* = 255 must find the stream lost, and from a swap the loss must come after exactly 255 boundaries. ``make eco-hold-255-bad`` runs the same check on a stand-in whose count wraps, which it fails. The branch of the hold is the one branch of the RTL that the bench does not cover, so a mutant of it, if the sign-off command draws one, survives the bench.

Held packets have no boundary that the bench can predict. A held *T* may take effect at any boundary up to two refreshes after its ``tlast``, and a held frame end counts through flag 4. One bound still holds for a frame end behind a burst of display control packets while the display shifts. Its swap request comes at most two cycles later for each of them than that of a lone frame end, and stays pending until the next correction refresh boundary, so it clears *M* at the second boundary after its ``tlast`` beat at the latest. Case ``control_burst`` checks that bound. On the RTL the frame end behind 8 display control packets counted for the next boundary, as did one behind 40 (``+control_burst=40``). With the model's rule for display control packets taken out, the window check fails on it at the boundary 18 edges after its ``tlast``, and with the frame end replaced by a ninth display control packet, the check of the next boundary fails. No case sends a burst before a scan settings packet.

Implementation
--------------

``flow/eco_stream_loss.tcl`` makes the change on the routed database of release 1.0.1, and ``flow/eco_wires.py`` with three short router sessions routes it (record of r26):

- The module is mapped onto the spare types with its blank request and result in the polarity of the layout's nets (``eco/stream_loss_ports.sv``): 18 flip-flops and 88 gates. Each cell first goes on the nearest free spare of its type beside the sequencer's control, flip-flops first, then each gate beside the cells it connects to. Moves onto free spares and swaps between cells of one type then shorten the change's own nets, clocks, resets and the long taps left out, from 7,275 to 4,869 um of half-perimeter wire. Without them the loss decision, about thirty spare gates deep, missed setup by 0.129 ns once it was routed on Metal2 and Metal3 alone.
- ``stream_lost`` and ``frame_seen`` take the ungated leaf of ``correct_on``. ``missed`` and ``timeout`` each take a new leaf, a spare ``buf_2`` on the net that feeds ``correct_on``'s leaf buffer, so that they arrive with the other leaves.
- The nine taps from the configuration unit and the mapper each pass two inverting spares in the grid groups on their way, and ``display_boundary`` drives the change through a spare buffer, which keeps every net within 300 fF and 8 loads. A NOR2 repeats with its B input left on its tie-low net, so that the tie net keeps its wire. The spare buffers of the two new leaves are not offered again as repeaters.
- Resets and scan enables come from the nearest core-reset and ``scan_en`` nets with free pins. The 18 flip-flops form one run in chain 0 after ``correct_on`` (1,389 flops).
- The edit writes a DEF and the boxes of every pin that a touched net has or lost. The routing keeps every wire from Via3 up as released:

  - *Prune*: a net that lost a pin loses its wire back from that pin to the first junction. A wire on whose end a Via3 or a wire from Metal4 up stands is kept, so no upper wire loses its landing (the blank request, for one, keeps its Metal4 and Metal5 wire towards its old loads).
  - *Hold*: in a session from the DEF, every net with wire from Via3 up that gained no pin (10,425 nets) becomes special wiring that the router cannot move. The other nets stay movable on Metal2 and Metal3.
  - *Pieces*: each net that gained a pin and has wire from Via3 up (15 nets: eight taps, four core-reset nets, a scan enable net and two clock nets) keeps its upper wire as special wiring and is cut at its Via3 into pieces of lower wire. Each piece becomes a net with its own pins and a pin on Metal3 where a Via3 stands on it, and a new pin joins the nearest piece. The router then takes every piece as connected and only adds the new branches. Where a piece's wire were left as a loose end beside a special Via3, the router had rerouted it and left the upper wire floating.
  - *Route*: the router routes on Metal2 and Metal3 with Metal3 as its top layer. Two Min Area markers remain on Metal4, both on held wire whose Via3 the session leaves out; the Via3 stands there in the spliced DEF.
  - *Splice*: held nets take back their wires from the edited DEF, nets cut into pieces take back their wires from Via3 up and the routed wires of their pieces, and every other net takes the routed wires. A session reads the spliced DEF into the database of the flow's last stages.

Three earlier attempts missed the mask target (record of r23): a reroute of every touched net, a reroute of the nets that lost pins with a global route on Metal2 and Metal3, and a session in which every untouched net was held, which left 99 pins without access. Holding only the nets with upper wire, keeping a NOR2's B input on its tie, and cutting the nets that gained a pin into pieces closed it.
