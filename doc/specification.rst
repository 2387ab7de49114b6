Oarfish-SNT specification
=========================

Oarfish-SNT tracks 24G SAS speed negotiation and link training for one quad of a 16-lane retimer. Each of
the four lanes passes 20-bit words from its A side (west) to its B side (east) and back, one word a cycle in
each direction with no stalls, at 22.5 Gb/s or 12 Gb/s. Beside that path every receive direction detects OOB
signals, times the speed-negotiation windows, aligns and decodes the line, finds TRAIN_Tx patterns and mirrors
their coefficient requests to the far side's transmitter. Events go to eight logs in SRAM at the top, which
you read over AXI4-Lite. Ports, registers and formats are in :doc:`interface`.

The quad is built on ASAP7 in two levels: the lane partition ``snt_lane``, hardened once and placed four
times as ``u_lane0`` to ``u_lane3``, and the top ``snt_quad`` with the shared logic, the eight
``fakeram_256x64`` SRAMs and the clock root.

Clocks and time
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - 22.5G
     - 12G
   * - ``core_clk``
     - glitch-free mux of ``pll22_clk`` and ``pll12_clk`` at the top
     - 0.888889 ns
     - 1.666667 ns
   * - ``cfg_clk``
     - core_clk divided by 2
     - 1.777778 ns
     - 3.333334 ns
   * - ``rclk_a``, ``rclk_b``
     - PHY recovered clock through each side's glitch-free mux
     - 0.8867 ns
     - 1.6626 ns
   * - ``scan_clk``
     - pin, shift mode only
     - 10 ns
     - 10 ns

A SAS link partner may transmit centre-spread SSC of ±2,300 ppm on top of its ±100 ppm, so a recovered clock
can run up to 2,400 ppm fast or slow against core_clk. The recovered-clock periods above are the nominal
period less 2,400 ppm. The elastic buffer is sized for 2,500 ppm.

The core mux selects pll22_clk while the asynchronous pin ``rate_sel`` is 1. It reports the leg that it
actually passes as ``rate_22g``, a core_clk signal that every lane receives. During and after reset the mux
runs on pll22_clk, so the core_clk domain has a clock while it resets, and it follows ``rate_sel`` once the
reset is released. A switch disables the running leg, waits for that through a synchronizer in the new
clock, and enables the new leg, so the output has a dead time but no short pulse. ``rate_22g`` reaches the
core_clk domain through a synchronizer, two core cycles after the leg changes.

Time is counted in ticks of 1/9 ns. A core cycle is 8 ticks at 22.5G and 15 ticks at 12G, and every timer
adds the tick count of the rate given by ``rate_22g``. Timers therefore keep their units through a rate
step. They lose the dead time of the mux switch and the two cycles by which ``rate_22g`` lags the clock,
at most 12 ns (108 ticks) per switch.

Port timing
~~~~~~~~~~~

Port budgets count from the mean arrival of the clock at the port registers. The receive words are timed to
each side's recovered clock at the lane's input registers. The transmit words, idle flags and coefficient
requests are timed to core_clk as it arrives at the lane's transmit registers, up to 595 ps after the core
mux, so the PHY must take its transmit clock from the mode's PLL on the die, with a tree balanced to the
insertion to those registers that the quad's timing views publish as clock tree paths on ``pll22_clk`` and
``pll12_clk`` (see :doc:`integration`). Timed from the mux instead, the 889 ps period less 27 ps of uncertainty and 400 ps of
output delay would leave 462 ps for that insertion and the output path, which cannot be met.

Recovered-clock muxes
~~~~~~~~~~~~~~~~~~~~~

Each side's receive logic runs on the output of that side's glitch-free mux, which passes core_clk until the
side's ``cdr_lock`` rises and the recovered clock after it. Each leg is an ICG on its own clock, the legs are
combined by an OR gate after the ICGs, and a plain test mux after that selects core_clk when ``test_mode`` is
1. The recovered leg has a force-low AND gate after its ICG, driven by reset, ``test_mode`` and a watchdog.

- Switching to the recovered clock: the core leg's enable is cleared, and once it is off the select crosses
  into the rclk domain, which sets the recovered enable. ``on_rclk`` rises when the rclk domain has
  acknowledged.
- Switching back when ``cdr_lock`` falls: the rclk domain clears its enable, and the core leg is enabled when
  that has been acknowledged.
- A recovered clock that stops, high or low, cannot acknowledge. The watchdog fires after 8 core cycles with
  no recovered edge (it watches a toggle that changes every second recovered edge, so it also serves while
  the recovered clock runs faster than core_clk during a rate step) and withdraws the select. The force is
  taken first by a second clock gate, which closes only while the leg is low, and two core cycles later by
  the AND gate, which ends a clock stopped high. The core leg starts after that, when the output is already
  low.
- The force is held, whatever ``cdr_lock`` does, until a flop clocked by the recovered clock has captured the
  cleared enable on a rising edge. One full low phase has then latched 0 into the ICG, so removing the force
  cannot pass a partial pulse. The recovered clock is selected again only through a new handover. When a
  stopped recovered clock restarts while ``cdr_lock`` stays 1, that handover starts as soon as the watchdog
  sees the clock running again, with no new rise of ``cdr_lock``.
- After reset the force stays on in the same way. With no recovered clock at power-up the force simply stays
  and the core leg runs. With ``cdr_lock`` at 1 when the reset ends, the handover starts once the force is
  off, as after a rise of ``cdr_lock``.
- The enable and handshake flops clear asynchronously on reset and are not in scan chains. No output pulse,
  high or low, is shorter than 45% of the faster clock's period (400 ps at 22.5G) in any switch, stop or
  restart. The one exception is the assertion of ``core_rst_n`` while a side runs on its recovered clock:
  the force then acts at once and can cut the pulse in progress, while that side's domain is entering its
  own reset, which clears whatever the short pulse left.

A handover takes the times below, in core cycles from the change of ``cdr_lock`` at the lane pin, with the
recovered clock within 2,500 ppm of core_clk and ``a_rx_idle`` at 0. ``on_rclk`` is the lane's own signal.
``lane_status`` shows it one core cycle later, and the side's ``STATUS`` register two core cycles later.
During either handover the receive clock has no rising edge for at most 5 periods of the slower of the two
clocks.

.. list-table:: Handover times (core cycles)
   :header-rows: 1

   * - output
     - after ``cdr_lock`` rises
     - after ``cdr_lock`` falls
   * - ``on_rclk``
     - rises after 8 to 11
     - falls after 2 to 3
   * - ``b_tx_word``
     - starts passing words after 19 to 28
     - stops passing words after 4 to 5

After ``cdr_lock`` falls at the lane pin, the input register goes on taking ``a_rx_word`` on the recovered
clock for 4 to 6 core cycles while that clock runs, and the receive logic then continues on core_clk with
everything that it holds. Every word taken up to then still reaches the aligner, the decoders and the
TRAIN_Tx detector, and only a pattern, comma or codeword whose last word arrives more than 4 core cycles
after the fall may be lost.

Every switch of a side's mux re-centres that side's elastic buffer (see below).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
   * - ``core_rst_n``
     - the core_clk domain of the top and of every lane, the lanes' receive domains, and the clock muxes
   * - ``cfg_rst_n``
     - the cfg_clk domain alone (AXI slave and the bridge's cfg side), and the cfg_clk divider
   * - ``side_a_rst``, ``side_b_rst``
     - that side's receive domain, both ends of the elastic buffer that it writes, and its status receivers

Each domain has its own reset synchronizer (asynchronous assertion, release after two flops of its own
clock). The lanes synchronize locally. Every register other than the synchronizers and the clock muxes'
enable flops resets synchronously. No port accepts a transfer while the logic behind it is in reset.

A cfg reset leaves every control register as it was, because the control registers exist only in the
core_clk domain. The divider is cleared by the cfg reset released synchronously to core_clk, so cfg_clk stops
while that reset is active and restarts with a full first pulse.

Pass-through path
-----------------

The table follows one word from side A to side B. B to A is the mirror image.

.. list-table::
   :header-rows: 1

   * - cycle
     - clock
     - stage
   * - 0
     - rclk_a
     - west input register of ``a_rx_word``
   * - 1
     - rclk_a
     - aligned word (bit offset from the comma or block lock)
   * - 2
     - rclk_a
     - buffer write
   * - 3 + occupancy
     - core_clk
     - buffer read register
   * - 4 + occupancy
     - core_clk
     - compensation (insert or delete)
   * - 5 + occupancy
     - core_clk
     - east output register ``b_tx_word``

A word's cycle 0 is the input register that receives its last bit, because the aligned word combines the
current and previous input words. *Occupancy* is the number of words stored in the buffer when the word is
written, counted by the writer,
not the count that the read side sees. The read side sees the write pointer two to three core cycles late
through a Gray-coded register and a two-flop synchronizer, so its own count (the level) runs 2 below the
stored occupancy.

Alignment at 12G
~~~~~~~~~~~~~~~~

The receiver searches the 39-bit window of the previous and current word for the comma (bits ``abcdefg`` of
0011111 or 1100000) at each of 20 bit offsets. The offset is the one that puts the comma's character into
bits 9:0 of the aligned word. Of two commas in one window, one at the offset under test (the alignment
offset, or the candidate while searching) counts, and otherwise the earlier in the line. Alignment is gained
after four commas in a row at the same offset, and lost after four commas in a row at another offset, when
the search starts again. While it is lost the buffer still passes the words at the last offset.

Block lock at 22.5G
~~~~~~~~~~~~~~~~~~~

A candidate position is a bit offset (0 to 19) and a word phase (0 to 14), 300 in all. A codeword is good
when both block headers are ``01`` or ``10``. Lock is gained after 32 good codewords in a row and lost at the
fourth bad codeword in a row. The position is left as it is at that loss, so the fourth codeword reaches the
decoder whole at one framing, and hunting starts with the next codeword, where a bad codeword moves the
candidate one bit later in the line. Only the idle codeword is used to compensate, and the lock marks its
words.

Elastic buffer and compensation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 32 words with two tag bits each: the first and the last word of a deletable unit. A
deletable unit is a deletable dword (two words) at 12G and an idle codeword (15 words) at 22.5G, and it is
marked only while alignment or block lock holds. The read side inserts a unit by reading the unit that it has
just read once more, and deletes a unit by stepping over it when the whole unit is in the buffer at the head.
Units are never split, so the far receiver keeps its framing.

.. list-table:: Levels, as the read side counts
   :header-rows: 1

   * - rate
     - insert when the level is below
     - delete when the level is above
     - stored occupancy held
   * - 12G
     - 3
     - 4
     - 4 to 8 words
   * - 22.5G
     - 3
     - 17
     - 4 to 21 words

The level is the synchronized write pointer less the read pointer. The write pointer passes a two-stage
synchronizer and a register before it is compared, so the level runs two words below the stored occupancy,
and one or three words below it for a few cycles around each slip of the two clocks' phase. At 12G the read
side therefore inserts at a stored occupancy of 4 words and deletes at 7.

At 2,500 ppm the buffer gains or loses one word every 400 words, so a deletable dword every 400 dwords just
keeps pace on average. The read side acts only when a unit passes its head, and between two units the
occupancy drifts freely. It holds its window only while that drift stays within one word, so it needs units
twice as often: at 12G a deletable dword at least every 200 dwords, and at 22.5G an idle codeword at least
every 26 codewords. These densities are conditions on the link partner. With a deletable dword only every
416 dwords the drift between units reaches two words, and the 12G occupancy falls to 3 words under full SSC
(run B416L in the run record of the elastic buffer's occupancy).

At 22.5G the only unit that keeps the codeword framing without decoding is a whole idle codeword. A step of
15 words cannot be held in a window of 4 to 8 words, so at 22.5G the occupancy spans 4 to 21 words and a
word can take up to 5 + 21 = 26 cycles against the 6 + 8 = 14 of the latency target. That conflict between
the latency and framing requirements is kept as a listed miss: the design keeps the framing.

If the level leaves 1 to 27 (units too rare), or the seen write pointer steps by more than two words, the
read side re-centres, and the receive direction that writes the buffer raises event 6 (see the interface),
so that software sees every such re-centre. A restart after a reset or a mux switch raises no event of its
own, because it follows the reset or the CDR lock event that software already sees.

Because units are marked only while the lock holds, the read side cannot compensate after the lock is gained
until the first unit written after it reaches the head, and the level drifts until then. The buffer may
re-centre once in that time. When the link partner meets the densities above, that time ends within 420
core cycles (12G) or 450 core cycles (22.5G) of the receiver gaining the lock, and the buffer does not
re-centre again while the lock holds.

Re-centring: after a reset of either end or a switch of the writing side's clock mux, the read side holds
``b_tx_idle`` at 1 and ``b_tx_word`` at 0 until the write side is out of reset and writing, then restarts
three words behind the synchronized write pointer (six to seven words stored at the first read), once the
seen write pointer has moved by single steps for six cycles. It ignores the pointer synchronizer while either
end is in reset. ``b_tx_word`` is 0 whenever ``b_tx_idle`` is 1.

``b_tx_idle`` is 1 while side A is in reset or ``a_rx_idle`` (synchronized to core_clk) is 1, and it follows
a change of ``a_rx_idle`` 3 to 4 core cycles later. While side A's mux passes the recovered clock, it is also
1 while the buffer is re-centring. While the mux passes core_clk (``on_rclk`` at 0), no words are passed, but
OOB signals must still reach the far side, because the CDR is usually not locked during OOB. ``b_tx_idle``
then follows ``a_rx_idle`` as above, and while it is 0 ``b_tx_word`` carries a 1.5 Gb/s square wave:
alternating runs of 8 ones and 8 zeros at 12G, and of 15 at 22.5G.

Monitor path
------------

The monitor taps the aligned words and never delays the pass-through.

At 12G ``decoder_8b10b`` decodes both characters of each aligned word with running disparity.
It decodes only while alignment holds, so no TRAIN_Tx pattern is detected while alignment is lost. A loss of
``cdr_lock`` does not restart the running disparity while alignment holds, so the first character after the
CDR locks again may be decoded as an error.
At 22.5G ``fec_decoder`` decodes RS(30,26) at one word (two symbols) a cycle, one codeword every 15 cycles,
correcting up to two symbol errors. The key equation is solved directly (Peterson, two errors) in a pipeline
of stages, each with at most one GF(2^10) multiply in series and each loaded once a codeword.
A codeword with more errors is counted as uncorrectable, unless it lies within two symbols of another
codeword, which a bounded-distance decoder then returns. The ``gearbox`` gathers the corrected words into
the codeword's two 130-bit blocks, each with its codeword's failed flag. Uncorrectable codewords are
not passed to the TRAIN_Tx detector. The corrected and uncorrectable counts appear in ``FEC_A`` and
``FEC_B``. A codeword cut by a rate step is not counted.

``train_detect`` finds TRAIN_Tx dwords (12G) or blocks (22.5G). A request R is detected after four TRAIN_Tx
patterns with the same R and no pattern with another R between them. A pattern whose ``~R`` does not match is
ignored. When a detected R differs from the side's current request, the current request becomes R, and an
event of code 5 is raised.

At 12G the current request changes 5 recovered-clock cycles after the input register receives the last bit
of the fourth TRAIN_Tx dword. At 22.5G it changes 35 cycles after the input register receives the last bit of
the codeword whose block 0 holds the fourth pattern, or 41 cycles after it when block 1 holds the pattern.

``status_sync`` carries the receive domain's status (``align_lock``, the current request, the FEC counts)
into core_clk as a toggle-qualified word: the source holds the word and flips a toggle, and the destination
takes the word when the synchronized toggle changes and returns an acknowledge toggle. A reset of either
end returns the source's toggle to 0, and from that reset until its next word the destination takes a word
only on a rising toggle, so a toggle withdrawn by the source's reset is never taken, however the receive
clock runs during the reset. A change reaches the core side within 16 core cycles. The word bus is bounded by a maximum delay of one core period.

``coef_mirror`` drives ``b_tx_coef`` with side A's current request while ``mirror_en`` is 1, and with 0
otherwise. ``b_tx_coef`` changes one core cycle after the request reaches the core side.

OOB detector
~~~~~~~~~~~~

``oob_detect`` runs on core_clk from ``a_rx_idle``, synchronized, whatever the state of the side's CDR, clock
mux, alignment and side reset, so it classifies and logs OOB signals while the CDR is unlocked. It measures
each burst (``rx_idle`` low) and each idle gap in ticks. A burst is valid from 450 to 1440 ticks (50 to 160
ns). A gap after a valid burst is classified: shorter than ``oob_idle_min`` is invalid, up to
``oob_idle_t1`` is COMWAKE, up to ``oob_idle_t2`` COMINIT, up to ``oob_idle_max`` COMSAS, and longer ends
the signal. Four gaps of one class in a row, each between valid bursts, classify the signal at the end of the
fifth valid burst: the last class is updated and an event of code 1 is raised. An invalid burst or gap sets
the count to zero, and the gap after an invalid burst is not counted. A gap of another class starts a new
count of one with that gap, so three more gaps of the new class classify the signal. A signal is reported
once, and the detector re-arms after a gap longer than ``oob_idle_max``. After a report, gaps of another
class are neither reported nor shown as the last class until the detector re-arms.

Speed-negotiation window timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sn_timers`` of a side starts window 0 whenever that side's OOB detector classifies COMSAS. Window 0 begins
with the
RCDT phase (``rcdt_limit`` ticks), followed by the SNTT phase (``sntt_limit`` ticks). The window is locked if
``align_lock`` is 1 when ``snlt_limit`` ticks of the SNTT phase have passed. At the end of the SNTT phase an
event of code 2 is raised. A locked window ends the negotiation (state done). Otherwise the next window
starts, up to window 15, after which the state returns to idle. A COMINIT classification returns the state to
idle at any time. Each phase ends between its limit and its limit plus two core periods plus the dead time of
any core mux switch during it.

The window number is 0 after reset and is set to 0 by COMSAS. It counts up when a window without lock is
followed by the next, and it keeps the number of the last window started while the state is done or idle, so
it reads 15 after sixteen windows without lock.

Event queues
~~~~~~~~~~~~

Each receive direction has a queue of ``EVQ_DEPTH`` 64-bit entries on core_clk, drained over the north edge
by valid and ready. The event sources of a side (OOB, window, CDR lock, alignment, request, re-centre) each
hold one
pending event, and the lowest code is queued first, one a cycle. An event that finds the queue full is
dropped and counted, and so is a pending event that a newer one of the same source replaces. The lane
registers ``lane_ctrl``, ``rate_22g`` and ``timestamp`` at its input. The top feeds each lane's timestamp
through one register of its own, so an event's timestamp trails the top's counter by two cycles. ``EVQ_DEPTH``
is 4.

An event enters the queue two core cycles after its source changes in the core_clk domain, if the queue has
room, and one cycle later for each pending event of a lower code.

A side reset raises no event of its own. The core-side copies of ``align_lock`` and of the request are
cleared together with the registers that hold their last values, so the log shows neither the loss of
alignment nor a request of 0, which are only effects of your own write. The first alignment event after a
side reset therefore reports 1 again, and the first request detected after it is logged even when it equals
the request before the reset. OOB, window and CDR lock events go on as usual, because their sources are not
reset. A core reset with ``cdr_lock`` at 1 raises no CDR lock event.

The requirements plan a depth of 8, accept 4 to 16, and ask for the depth that brings four lanes and the top
nearest 119,000 placed cells. Every depth in that range gives more, so the depth is 4, the smallest. Routed at
8, the quad held 145,138 logic cells, and at 4 it holds 144,568 (see Size). A depth of 4 was first held
back because the access path from the bridge to band23, which crosses two lanes and the centre channel in one
core cycle, missed setup by 351 ps there. That path now has a register stage in the centre channel each way
(see Top), which does not depend on the placement.

Top
---

``axi_slave`` (cfg_clk) decodes the AXI4-Lite transactions, one at a time, and serves ``ID`` and the
captured high word itself. Every other access crosses to core_clk through ``cfg_core_bridge``, which is timed
as a related 2:1 pair: the core side launches and captures only in the core cycle that ``cfg_phase`` marks.
``cfg_phase`` is a core_clk toggle flop beside the bridge, reset with the divider, so it is 1 in the core
cycle that ends with a rising cfg_clk edge.

The bridge sits in band01. An access to a unit in band23 (lanes 2 and 3, logs 4 to 7) passes a register
stage in the centre channel on the way there and another on the way back, so it takes two core cycles more
than an access to band01. The AXI slave waits for the result, so only the response time changes.

``lane_regs`` (core_clk) holds the control registers of each lane, the only copy, and collects the lanes'
status words. ``timestamp`` counts ticks and feeds each lane through one register stage in that lane's band.
``event_arbiter`` drains each lane direction's queue into its own ``sram_log``, one event a cycle while the
log is enabled, and shares each SRAM's single port with AXI reads as :doc:`interface` states. A log is a
circular buffer of 256 entries, with a write pointer, a count that saturates at 256 and a lost-entry count.

Power
-----

Release 1.0 clocked every register of a domain on every edge, whether or not the register loaded, and both
receive sides of a lane ran their FEC path and their 8b/10b decoder at either rate although each rate uses
only one of them. Measured on its layouts (``make power``, record 012), the clock network (tree cells, clock
gates and the registers' clock pins) took 15.5 of the lane's 22.1 mW at TT in func22 and 8.8 of the top's own
9.6 mW, and each side's FEC decoder 5.3 mW, two thirds of it in the clock. The gating below follows that
breakdown: the FEC path stops at 12G, the 8b/10b decoder at 22.5G, and every register group that loads on an
enable stops while its enable is low.

Clock gates
~~~~~~~~~~~

Every clock gate is an ICG cell. Its enable latch is open while the clock is low, so an enable that changes
takes effect at the next rising edge and the gated clock has no short pulse. Its test enable (``SE``) opens
it whatever the enable is. The lane's gates are instances of the wrapper ``clock_gate`` in the RTL.

.. list-table:: Clock gates of one lane side (x is a or b)
   :header-rows: 1

   * - gate
     - clock
     - enable
     - registers
   * - ``u_rx_side_x.u_fec_gate``
     - receive clock (``clk_rx_x``)
     - ``rate_gate`` drain flop, or the receive reset
     - FEC decoder, syndrome, Chien search and gearbox registers outside the groups below, FEC counters
       (1,212 flops)
   * - ``u_rx_side_x.u_decoder_gate``
     - receive clock
     - ``rate_gate`` drain flop, or the receive reset
     - 8b/10b decoder (56 flops)
   * - ``u_elastic_buffer_x.g_entry[0..31].u_gate``
     - receive clock
     - write valid and the write pointer at the entry
     - one stored word with its two tags (22 flops each)
   * - ``u_elastic_buffer_x.u_pointer_gate``
     - core_clk
     - reset, restart, or running and not stopped
     - read pointer and read address (20 flops)
   * - ``u_event_queue_x.g_entry[N].u_gate``
     - core_clk
     - the entry's load (a push into it or a shift from above)
     - one queue entry (43 flops)
   * - ``u_tx_out_x.u_stage_gate``
     - core_clk
     - the next output word is not idle
     - the stage before the transmit output register (20 flops); the output register itself is not gated
   * - ``u_rx_side_x.u_fec.u_copy_gate``, ``u_peterson_gate``, ``u_locator_gate``, ``u_evaluator_gate``,
       ``u_inverse_gate``, ``u_fix_gate``
     - receive clock, beside the FEC gate
     - the valid flag of the stage before
     - the solver's stages, 20 to 83 flops each
   * - ``u_rx_side_x.u_fec.u_chien.u_start_gate``, ``u_step_gate``, ``u_first_gate``, ``u_second_gate``
     - receive clock, beside the FEC gate
     - the search's start, its running state, a root found in the slot
     - 15 to 60 flops each
   * - ``u_rx_side_x.u_gearbox.g_chunk[1..12].u_gate``
     - receive clock, beside the FEC gate
     - the block slot that fills the chunk
     - 10 or 20 block bits each

The FEC path's group gates take the side's receive clock before the FEC gate, not after it, so that no
register of a receive tree has two gates in its clock path. Their enables come from the FEC path's own
valid flags and states, which are 0 whenever the FEC gate is closed, so they are closed then too.

The top gates no register group, and its only clock gates are the legs of the core clock mux. Synthesis can
infer group gates there (the Makefile's ``quad_CLOCK_GATING``), and
from 8 bits it gated 1,378 bits behind 104 gates, on the registers of ``lane_regs`` that software writes a
byte at a time, each log's read data register, the arbiters' counts and pointers and the upper half of the
timestamp counters. The top's trees did not meet their targets with those gates in them (record 014), so the
layout of this release is built without them.

Rate gates
~~~~~~~~~~

Each rate gate is driven by a flop in the gated clock's own domain (``rate_gate``), from the rate as that
domain already sees it, two synchronizer flops after the lane's ``rate_22g`` register. When the rate leaves a
path's rate, the flop keeps the gate open for a drain time longer than the path, so that every word in
flight leaves the path and every valid flag inside it is cleared before the clock stops. The FEC path is 38
cycles deep and the gearbox and the tag register add three, so it drains in 64 cycles with margin. The
8b/10b decoder is three cycles deep and gets 16. A closed path holds only idle state: its valid flags and
states are 0, the FEC counters keep their values (nothing counts while the path is idle, and only a receive
reset clears them) and its data registers keep the last word, which nothing reads.

When the rate returns, the flop opens the gate at the next edge, and the path sees its first input word in
the same cycle as it would without the gate, because the path's input valid flag is the rate registered once
more (``tags_22g``). Words are not valid then anyway, since block lock or 8b/10b alignment is found again
after every rate step.

The gate's enable is the drain flop or the receive domain's reset, which is ``core_rst_n`` or the side's
reset bit through the side's reset synchronizer. The reset opens the gate at every edge at which it is
asserted, so the gated registers see every reset edge that the rest of the domain sees, and the release of
the reset starts a full drain, as a rate change does.

A side's receive clock changes source when ``cdr_lock`` changes, and stops for up to five periods during the
handover. A closed gate stays closed through that, because its flop is clocked by the same receive clock and
the rate does not change. An open gate passes the mux's output unchanged, so the handover's minimum pulse
holds behind the gate too.

Group width
~~~~~~~~~~~

A gate costs its clock pin and its output in every cycle, and saves, in each cycle that it is closed, the
clock pin energy of each flop behind it and the multiplexer in front of each. At TT, with a 40 ps clock slew,
a holding flop's clock pin takes 1.40 fJ a cycle with its load, an open ICGx1 2.49 fJ with its pin load, a
closed one 1.42 fJ, and an enable multiplexer 0.38 fJ per output change. A gate therefore pays from 3 bits
with its enable active half the time, from 8 bits up to 81% and from 14 bits at 90%
(``scripts/gate_width.py``). The top's groups (register bytes, log read data, counts) load in a few cycles in
a hundred, so inferred gates would pay there from 8 bits. The lane's groups are chosen in the RTL, each with an
enable that is active in at most one cycle of two at either rate, except three that are open through most
of the traffic and pay only while it is absent: the Chien search's step group, the buffer's read pointers and
the transmit stage, which stop between codewords, while the buffer waits and while the output is idle.
Below a gate of up to 24 registers a single buffer drives them all, and a larger gate gets a tree of its
own, so that a gated register's clock arrives no later than the tree's other registers need.

Test mode
~~~~~~~~~

The test enable of every gate is ``test_mode``. The lane's gates take it through their wrapper. Synthesis
ties the test enable of an inferred gate low, so the layout's scan step connects every inferred gate's
``SE`` to ``test_mode`` where synthesis infers any. In scan shift and capture every gate is therefore open, and every chain shifts on
every scan clock. ``test_mode`` is static in test, so it is not timed to the gates. It is taken into the
gate's latch only while the clock is low, so entering test mode with gates closed cannot cut a pulse. Scan
test therefore cannot detect a stuck enable of a gated group, which is accepted because the hand-off holds no
capture patterns (see :doc:`design_review`, G4).

Timing and clock trees
~~~~~~~~~~~~~~~~~~~~~~

Every gate's enable is timed as a clock-gating check (setup before the rising edge at the gate's clock pin,
hold after it) at SS and FF in every mode, and no enable is excepted. A rate gate's enable comes from flops
of its own clock through one OR gate. The tree builder balances the gated branches with the free ones, and
the insertion and skew targets of the clock trees stand with the gates in them, in both rates.

Size
----

The requirements plan the quad at about 119,000 placed cells: 26,000 in each lane and 15,000 in the top. The
layout at depth 4 of run 42 (commit cc7c662), rebuilt byte for byte as run 43, holds 144,568 logic cells, with
taps, fillers and decaps left out: 31,496 in each lane and 18,584 in the top, so the lane is 5,496 cells (21%)
over its estimate and the top 3,584 (24%). Synthesis alone stays within the plan (25,993 cells a lane, 10,089
in the top), and the excess is what placement, the clock tree and repair add. In the lane they add 6,072 cells
and remove 569: 1,628 setup buffers and 742 rebuilt gates, 1,581 slew and fanout buffers, 1,071 hold buffers,
513 port buffers and split outputs, 515 clock-tree buffers and 22 tie cells and lockup latches. In the top
they add 8,707 cells to the 9,877 synthesized cells that remain: 4,113 slew, fanout and wire buffers, 2,661
hold buffers, 749 setup buffers and 247 rebuilt gates, 459 port buffers, 466 clock-tree buffers and 12 tie
cells and lockup latches.

The plan gives no estimate below the level, and the table shows where the cells go. The two FEC decoders take
43% of a lane's synthesized cells, because each holds the received words for 36 cycles in 720 flops while the
syndromes, the Peterson solution and the Chien search run over GF(2^10). The two elastic buffers follow, each
with 32 words of 20 bits and two tags in 704 flops and the 32-way read selection behind them. Hold buffers
gather where the lane's inputs meet a clock that arrives after its tree, because the minimum input delay is 0:
575 stand in the two receive fronts, nearly all on the receive words, and 239 at the lane's own input
registers, most on ``lane_ctrl`` and ``timestamp``. In the top, 1,158 hold buffers stand in the eight logs,
most before the SRAMs' data, address and enable pins, 364 in ``axi_slave``, most on the captured AXI4-Lite
requests, and 538 in ``lane_regs``, nearly all on the lanes' status words. The top module holds 528 more,
nearly all on the transmit words and coefficients and the AXI4-Lite read data at the quad's ports.

The planned size is therefore about 145,000 placed cells at ``EVQ_DEPTH`` 4: 31,500 in each lane and 18,600 in
the top. A numbered synthesized cell is counted in the unit of the named cells that it feeds, and a cell that
the layout adds in the unit of the synthesized cells that it drives through buffers, so logic shared by two
units is counted in one of them. The level totals are exact. You can repeat the count on any routed build with
``make cell-budget``.

==============================================  ===================  ============  ============
Unit (instances)                                Synthesized (flops)  Routed cells  Hold buffers
==============================================  ===================  ============  ============
FEC decoder with syndrome and Chien search (2)  11,263 (3,124)       13,183        211
Elastic buffer (2)                              5,946 (1,590)        6,825         7
Receive front (2)                               1,596 (306)          2,390         575
Event queue, depth 4 (2)                        1,780 (446)          2,195         13
Gearbox (2)                                     1,163 (360)          1,325         8
Other lane units (20)                           3,644 (774)          3,916         18
Lane top module and port buffers                601 (322)            1,662         239
**Lane, planned 26,000**                        **25,993 (6,922)**   **31,496**    **1,071**
Lane registers, ``lane_regs`` (4)               3,430 (1,312)        4,880         538
Event log, ``sram_log`` (8)                     1,861 (1,104)        4,637         1,158
Event arbiter (4)                               2,199 (572)          2,665         4
AXI slave and bridge (2)                        1,117 (327)          2,421         432
Timestamp, quad registers and clock root (5)    791 (265)            1,008         1
Top module and port buffers                     691 (339)            2,973         528
**Top, planned 15,000**                         **10,089 (3,919)**   **18,584**    **2,661**
**Quad, planned 119,000**                       **114,061**          **144,568**   **6,945**
==============================================  ===================  ============  ============

Floorplan
---------

See :doc:`floorplan`.
