Design review
=============

The plan was reviewed before design work against the requirements alone, by readers who had no part in it
and who worked concrete cases through it. A second reading of the plan added cases R1 to R5. Each row gives
the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusarg (``+test=NAME``) in ``tb/snt_quad_tb.sv``. A row whose cover is not built
yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 22.5G, deleting one 40-bit dword from the raw stream leaves a 260-bit codeword and moves every later
       block boundary, so the far receiver loses block lock at each deletion.
     - critical
     - Compensation per rate: a deletable dword (2 words) at 12G, a whole idle codeword (15 words) at 22.5G,
       marked by the block lock. The 22.5G occupancy window is 4 to 21 words, so the latency bound is missed
       there. That conflict is stated in the specification and listed as a miss with its measured figure.
     - ``workload22`` (framing at every transmit port, ``FIGURE latency22_max_cycles``)
   * - 2
     - With SSC the recovered clock can run 2,400 ppm fast. Periods at nominal less 100 ppm hide failing
       paths, and one deletable dword per 2,048 overflows the buffer.
     - major
     - Recovered-clock periods of 0.8867 ns and 1.6626 ns. Compensation sized for 2,500 ppm, with the
       link partner's deletable density (one per 416 dwords, one idle codeword per 400 codewords) stated as
       a condition.
     - ``workload22``, ``workload12`` (centre-spread SSC plus 100 ppm); sign-off timing
   * - 3
     - Holding the read side's synchronized count at 4 to 8 means 6 to 11 stored words, so a word takes 16
       cycles against 14.
     - major
     - Occupancy means stored words. The read side holds its own level 2 below, at 2 to 5 at 12G.
     - ``workload12`` (every word's latency against 6 cycles plus the stored occupancy)
   * - 4
     - An ICG holds its output high while its clock is high, so a recovered clock that stops high sticks the
       mux output high, and a restart can make a short pulse. With no recovered clock at power-up the
       enable flop is unknown.
     - major
     - A force-low gate after the recovered leg's ICG, driven by reset, ``test_mode`` and a watchdog.
       Enable flops clear asynchronously and stay out of scan chains. Legs are selected by gates after the
       ICGs.
     - ``cdr``; unit bench ``tb/unit/clocks_tb.sv``; ``make switch-sim`` (synthesized netlists so far); ``make xprop-sim``
   * - 5
     - A side reset alone sets the Gray write pointer from 9 to 0 in one step, so the read side sees a wrong
       level and sends stale words, and a status toggle may be lost.
     - major
     - The side reset acts on both ends of that side's buffer and on its status receivers. The read side
       holds ``tx_idle`` and restarts six words behind the write pointer.
     - ``resets`` (each side reset in mid-traffic, data and coefficients after it)
   * - 6
     - Copying registers on each ``cfg_phase`` changes lane settings at a cfg reset, copying on writes makes
       reads wrong after it, a core reset loses an accepted read, and a divider with no reset stays unknown.
     - major
     - Control registers only on core_clk, read through the bridge. A cfg reset clears only the AXI slave and
       the bridge handshakes. Core accesses return SLVERR during a core reset, also one in flight. The
       divider is cleared by the cfg reset, released synchronously to core_clk.
     - ``resets`` (each reset alone with an access in flight and one right after it)
   * - 7
     - A balanced divider delays cfg_clk to about 840 ps against 420, and a divider at the root that also makes
       ``cfg_phase`` clocks core registers 400 ps early.
     - major
     - Only the divider sits on its own root branch, with a written exception. ``cfg_phase`` is a core_clk
       toggle flop beside the bridge on the balanced tree.
     - ``make check-quad`` (``scripts/check_clocks.tcl``): cfg_clk 391.8 ps from the mux at SS, the divider
       left out as a clock generator
   * - 8
     - If a lane takes 75 to 80 ps of core_clk skew, the top has 20 ps left for four lane pins, eight SRAMs and
       two bands 140 um apart.
     - major
     - The lane keeps core_clk within 300 ps of its pin and 50 ps of skew. The top brings the four lane pins
       within 20 ps of each other and 295 ps of the mux, and balances its own sinks to the lanes' mean.
     - ``make check-lane check-quad``: lane core_clk 234.5 ps and 15.2 ps of skew at SS; quad skew 79.8 ps
       and insertion 448.8 ps; the lane pins lie 24.5 ps apart at SS, a listed miss
   * - 9
     - Software reads the low word of a log entry, the log wraps, and the high word belongs to an event 256
       entries later.
     - minor
     - The low-word read captures all 64 bits and the high word is served from that capture.
     - ``regs`` (a wrap between the two reads)
   * - 10
     - Band23 held only four SRAMs (15% used), and a 130 um quad left 2 um beside each lane for about 400
       port buffers.
     - minor
     - Each lane's registers sit in its own band, and the west and east edges keep channels of about 5 um.
       The quad is about 140 by 360 um.
     - ``scripts/check_floorplan.tcl`` (band use and channel widths)
   * - 11
     - A PLL period of 0.8889 ns is 0.011 ps longer than 1/1.125 GHz.
     - minor
     - The limits use 0.88889, 1.66667, 1.77778 and 3.33334 ns.
     - sign-off ``sdc`` check
   * - R1
     - A recovered clock stops high with ``cdr_lock`` at 1. The watchdog forces the leg low, then
       ``cdr_lock`` falls and ends the force while the ICG still holds its enable, so the mux sticks high. If
       edges return instead, the watchdog opens the gate at a random phase and can pass a 50 ps pulse.
     - major
     - The watchdog withdraws the recovered enable, and the force is held, whatever ``cdr_lock`` does, until a
       flop on the recovered clock has captured the cleared enable after a full low phase. The recovered
       clock is selected again only through a new handover, and the same rule holds after reset.
     - unit bench ``tb/unit/clocks_tb.sv`` and ``make switch-sim`` (stops high and low, with ``cdr_lock``
       kept and dropped); ``cdr``
   * - R2
     - With the transmit words timed from the core mux, 889 - 27 - 400 ps leaves 462 ps for up to 595 ps of
       clock insertion, so the transmit ports fail once the trees are built.
     - major
     - Transmit and receive budgets count from the mean clock arrival at the port registers. The quad's
       timing views publish, on ``pll22_clk`` and ``pll12_clk``, the earliest and latest insertion to the
       lanes' transmit registers per corner as clock tree paths, and the integration notes ask for the PHY's
       transmit clock to be balanced to them.
     - ``make flat-timing`` times every transmit port against a PHY clock with that insertion and the 400 ps
       output delay, at SS and FF in both rates, and fails on negative slack (``check-bad-tx-clock`` shows it
       failing); sign-off ``clocks`` and ``slack`` on the routed levels
   * - R3
     - ``cfg_rst_n`` is asserted 50 ps after a cfg_clk edge at which ``AWVALID`` and ``WVALID`` rise while
       ``AWREADY`` and ``WREADY`` are high. The slave must accept nothing while it is in reset, and the
       master must not hang when cfg_clk stops.
     - major
     - Every AXI ready and valid output is gated by the cfg_clk domain's reset, which asserts at once. The
       divider is cleared synchronously to core_clk, so cfg_clk completes the high phase that the edge began
       and then stays low. After the reset the slave answers the held request as a new one.
     - ``cfgreset`` (write and read, cfg_clk's high and low times around the reset, an access in the first
       cycle after it)
   * - R4
     - A stream with no deletable unit (a TRAIN_Tx pattern, or any stream before lock) at 2,500 ppm fast or
       slow for 60,000 core cycles. The read pointer could meet the write pointer, and words could be
       repeated or lost without software seeing it.
     - major
     - The read side re-centres when the level leaves 1 to 27 or the write pointer jumps, before the pointers
       meet, and each such re-centre raises event 6 with its cause.
     - ``nodelete`` (both offsets, every re-centre against event 6, no stale or repeated word except across
       a re-centre); elastic buffer unit bench (the read address never meets the write pointer)
   * - R5
     - At 12G a deletable dword (2 words) every 416 dwords lets the occupancy drift by 2 words between units,
       so with centre-spread SSC it falls to 3 words against 4.
     - major
     - The specification asks the link partner for a deletable dword at least every 200 dwords at 12G and an
       idle codeword at least every 26 codewords at 22.5G, stated as conditions in the integration notes.
       Three changes of the 12G thresholds (a wider insert threshold, drift-direction tracking, a half-word
       level) did not raise the minimum at one per 416, so the thresholds stay.
     - ``workload12`` with the lower bound of the stored occupancy; the runs in
       :doc:`../runs/010-elastic-buffer-occupancy`

Clock gating
------------

The Power section of the specification, which plans the clock gating of release 1.1, was reviewed in the same
way before the gates were laid out, against the requirements and the specification alone. The reviewer
worked a rate step in mid-traffic, a CDR lock loss and a stopped recovered clock with a gate closed or
draining, scan entry with gates closed, the gate enables' timing at SS and FF, and resets. Those cases held
except for the rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan names "the transmit stage" among the registers that load only with a valid flag. Read as the
       east output register, ``b_tx_word`` would keep the last data word while ``b_tx_idle`` is 1 (it must be
       0) and would hold still during OOB, when it must carry the 1.5 Gb/s square wave.
     - high as written
     - The register meant is the stage before the output register, which the output register takes only
       when the next output word is not idle. The output register itself loads in every cycle and is not
       gated. The specification now says so.
     - ``oob``, ``workload22``, ``workload12`` (every transmit word against the model)
   * - G2
     - The plan says that the side's reset holds a rate gate open. ``core_rst_n`` also clears the receive
       domains, and the receive reset asserts asynchronously, so with only a registered enable the gated
       registers see one reset edge fewer than the rest of the domain, and a reset of one cycle could pass
       the FEC path by.
     - medium
     - The receive domain's reset is ``core_rst_n`` or the side's reset bit, synchronized, and the gate's
       enable is its drain flop or that reset, so the gated registers see every reset edge.
     - ``resets`` (each reset alone in mid-traffic); ``tb/unit/run_rate_gate.sh``
   * - G3
     - The specification's FEC sentence (at most one GF(2^10) multiply in any cycle of the key-equation
       loop) reads as an iterative solver. Gated by a valid flag that lasts one cycle in 15, such a loop would
       stop after its first step.
     - medium as written
     - The solver is a pipeline of stages (syndrome copy, Peterson terms, locator, evaluator), each with at
       most one multiply in series, each loaded once a codeword by the valid flag of the stage before. The
       sentence now says so.
     - ``fec`` (corrections and counts against the model); FEC unit bench
   * - G4
     - With every gate's test enable on ``test_mode``, every gate is open in capture as well as in shift, so
       a stuck load enable of a gated group (an elastic buffer entry, an event queue entry, a register byte)
       cannot be detected by scan test.
     - low
     - None. The project's test plan is scan shift through every chain, and no capture pattern set is part
       of the hand-off. ``test_mode`` is static and held by case analysis in every mode, where ``scan_en``
       would add a toggling net, timed in shift, to every gate. The integration notes state the limit.
     - scan shift simulation (``make scan-sim``)
   * - G5
     - The power argument: the break-even widths looked inconsistent with a fixed gate cost, the rule gates
       a group of 14 bits whatever its activity (the FEC delay line loads every cycle at 22.5G), the rate
       gates stop only 2 x 56 flops at 22.5G, and no measured figure supported the plan.
     - low
     - The widths follow from a cost that depends on the enable activity as well (the gate's closed and
       open energies and the removed multiplexer), as ``scripts/gate_width.py`` prints them. The lane's
       groups are now chosen in the RTL by their load rate, and the FEC delay line, which has no load
       enable, gets no gate. At 22.5G the saving comes from the register groups, not from the rate gates.
     - ``make power`` (record 012 for release 1.0, the same script on the gated layouts)
