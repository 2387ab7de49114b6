Ports and registers
===================

This document gives everything that can be seen at the ports of ``snt_quad`` and ``snt_lane``: the ports,
the AXI4-Lite registers, the log and event formats, and the outcome wherever two requests meet on one
address or resource. Times are in units of 1/9 ns (a *tick*) unless a unit is given. Side A of a lane faces
west and side B east. The direction "A to B" receives on side A and transmits on side B.

Quad ports
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 48

   * - port
     - dir
     - clock
     - function
   * - ``pll22_clk``
     - in
     -
     - 1.125 GHz TX PLL output, always running
   * - ``pll12_clk``
     - in
     -
     - 600 MHz TX PLL output, always running
   * - ``rate_sel``
     - in
     - asynchronous
     - 1 selects 22.5G (``pll22_clk``), 0 selects 12G
   * - ``core_rst_n``
     - in
     - asynchronous
     - resets the core_clk domain of the top and the lanes, and the lanes' receive domains
   * - ``cfg_rst_n``
     - in
     - asynchronous
     - resets the cfg_clk domain (AXI slave and bridge) alone
   * - ``cfg_clk_out``
     - out
     -
     - cfg_clk forwarded to the fabric; every ``s_axi_*`` port is timed to it
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - cfg_clk
     - write address channel
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - cfg_clk
     - write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - cfg_clk
     - write response channel
   * - ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - cfg_clk
     - read address channel
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - cfg_clk
     - read data channel
   * - ``laneN_a_rclk``
     - in
     -
     - recovered clock of lane N, side A
   * - ``laneN_a_cdr_lock``
     - in
     - asynchronous
     - CDR lock of side A
   * - ``laneN_a_rx_idle``
     - in
     - asynchronous
     - electrical idle seen on side A's receiver (1 = idle)
   * - ``laneN_a_rx_word[19:0]``
     - in
     - rclk of side A
     - received word, bit 0 first on the line
   * - ``laneN_a_tx_word[19:0]``
     - out
     - core_clk
     - transmitted word on side A (the B-to-A stream)
   * - ``laneN_a_tx_idle``
     - out
     - core_clk
     - 1 puts side A's transmitter into electrical idle
   * - ``laneN_a_tx_coef[7:0]``
     - out
     - core_clk
     - coefficient request for side A's transmitter, mirrored from side B
   * - ``laneN_b_*``
     -
     -
     - the same for side B
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     -
     - scan clock (100 MHz), test mode, shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - scan_clk
     - 20 chains: 4 per lane (lane N uses bits 4N+3 to 4N) and 4 in the top (bits 19 to 16)

``N`` runs from 0 to 3. The two PLL clocks are exclusive as core_clk sources. ``test_mode`` must be 0 in
both functional modes.

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 14 38

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``a_rclk``, ``a_cdr_lock``, ``a_rx_idle``, ``a_rx_word[19:0]``
     - in
     - west
     - as at the quad
     - side A receiver
   * - ``a_tx_word[19:0]``, ``a_tx_idle``, ``a_tx_coef[7:0]``
     - out
     - west
     - core_clk
     - side A transmitter
   * - ``b_*``
     -
     - east
     -
     - the same for side B
   * - ``core_clk``
     - in
     - north
     -
     - core clock (scan_clk in shift mode)
   * - ``core_rst_n``
     - in
     - north
     - asynchronous
     - lane reset, synchronized in the lane
   * - ``rate_22g``
     - in
     - north
     - core_clk
     - 1 while core_clk runs at 1.125 GHz
   * - ``timestamp[31:0]``
     - in
     - north
     - core_clk
     - time base in ticks
   * - ``lane_ctrl[140:0]``
     - in
     - north
     - core_clk
     - control word, see below
   * - ``lane_status[127:0]``
     - out
     - north
     - core_clk
     - ``{FEC_B, FEC_A, STATUS_B, STATUS_A}``, see the registers
   * - ``evt_a_valid``, ``evt_a_ready``, ``evt_a_data[63:0]``
     - out, in, out
     - north
     - core_clk
     - events of the A receive direction, valid and ready
   * - ``evt_b_*``
     -
     - north
     - core_clk
     - events of the B receive direction
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - north
     - scan_clk
     - test

``lane_ctrl`` carries the lane's control registers:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``side_a_rst``
   * - 1
     - ``side_b_rst``
   * - 2
     - ``events_a_en``
   * - 3
     - ``events_b_en``
   * - 4
     - ``mirror_en``
   * - 28:5
     - ``rcdt_limit[23:0]``
   * - 52:29
     - ``sntt_limit[23:0]``
   * - 76:53
     - ``snlt_limit[23:0]``
   * - 92:77
     - ``oob_idle_min[15:0]``
   * - 108:93
     - ``oob_idle_t1[15:0]``
   * - 124:109
     - ``oob_idle_t2[15:0]``
   * - 140:125
     - ``oob_idle_max[15:0]``

Line formats
------------

Words are 20 bits, and bit 0 is first on the line.

At 12G the line is 8b/10b coded. A word holds two characters, the first in bits 9:0 with its bit ``a`` in bit
0. Comma alignment puts every K28.5 into bits 9:0, so the first word of a dword starts with K28.5.

At 22.5G the line is a sequence of 300-bit codewords of RS(30,26) over GF(2^10) (primitive polynomial
x^10 + x^3 + 1, generator roots a^0 to a^3), 15 words each. Word k of a codeword holds codeword bits
[20k+19:20k]. Symbol j is codeword bits [10j+9:10j], and the codeword polynomial is the sum of s_j x^(29-j),
so symbol 0 is sent first and has the highest degree. Symbols 0 to 25 carry two 130-bit blocks (block 0 in
codeword bits 129:0, block 1 in bits 259:130) and symbols 26 to 29 are the parity. A block has a 2-bit header
in its bits 1:0 and a 128-bit payload in bits 129:2, byte 0 in payload bits 7:0. Headers are written as the
value of bits 1:0: a data block has bit 0 = 1 and bit 1 = 0 (``01``), a control block bit 0 = 0 and bit 1 = 1
(``10``). The idle codeword's parity symbols 26 to 29 are 31, 122, 660 and 753.

.. list-table:: Special dwords and blocks
   :header-rows: 1

   * - name
     - rate
     - content
   * - deletable dword
     - 12G
     - K28.5 followed by D10.2, D07.0, D01.3, D27.3 (ALIGN) or D31.3 (NOTIFY) in the second character
   * - TRAIN_Tx dword
     - 12G
     - K28.3, R, ~R, D21.5, where R is the 8-bit coefficient request
   * - idle block
     - 22.5G
     - header ``10`` and a payload of zeros
   * - idle codeword
     - 22.5G
     - two idle blocks and their parity: one fixed 300-bit value
   * - TRAIN_Tx block
     - 22.5G
     - header ``10``, payload byte 0 = 0x4B, byte 1 = R, byte 2 = ~R, other bytes zero

Events
------

Each receive direction has an event queue of ``EVQ_DEPTH`` entries. An event is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - timestamp (ticks) of the core cycle in which the event was queued
   * - 31:28
     - event code
   * - 27:0
     - payload, zero where not listed

.. list-table::
   :header-rows: 1

   * - code
     - event
     - payload
   * - 1
     - OOB signal classified
     - bits 1:0: 1 COMINIT, 2 COMSAS, 3 COMWAKE
   * - 2
     - speed-negotiation window ended
     - bits 3:0 window number, bit 4 locked, bit 5 ``rate_22g``
   * - 3
     - CDR lock changed
     - bit 0 the new state
   * - 4
     - alignment (12G) or block lock (22.5G) changed
     - bit 0 the new state, bit 1 ``rate_22g``
   * - 5
     - new TRAIN_Tx coefficient request
     - bits 7:0 the request R
   * - 6
     - the elastic buffer that this direction's receive side writes re-centred, because its level left 1 to 27
       or the seen write pointer stepped by more than two words
     - bit 0 the level was above 27, bit 1 the write pointer stepped by more than two words

When events of several codes are raised in one cycle they are queued in the order of their codes, one per
cycle. An event is queued only while the direction's ``events_x_en`` bit is 1.

AXI4-Lite registers
-------------------

The slave takes one transaction at a time. Addresses are byte addresses of 32-bit words, and the low two
address bits are ignored. ``WSTRB`` selects the bytes written. Responses are OKAY (``00``) or SLVERR
(``10``). A read of an unmapped address, and a write to an unmapped or read-only address or to the log
window, is answered with SLVERR and changes nothing (read data 0). The domain column says which reset
clears the register and which reset makes an access to it fail.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 10 12 36

   * - address
     - name
     - access
     - domain
     - reset value
     - content
   * - 0x0000
     - ``ID``
     - RO
     - cfg
     - 0x534E5401
     - identification
   * - 0x0004
     - ``QUAD_STATUS``
     - RO
     - core
     - ``rate_sel``
     - bit 0 ``rate_22g``
   * - 0x0008
     - ``TIMESTAMP``
     - RO
     - core
     - 0
     - time base in ticks, 8 a cycle at 22.5G and 15 at 12G
   * - 0x000C
     - ``LOG_ENABLE``
     - RW
     - core
     - 0xFF
     - bit L: log L is written from its queue (bits 7:0)
   * - 0x0100 + 0x40 N
     - ``LANE_CTRL``
     - RW
     - core
     - 0x1C
     - bits 4:0 as ``lane_ctrl[4:0]``
   * - 0x0104 + 0x40 N
     - ``RCDT_LIMIT``
     - RW
     - core
     - 4500000
     - bits 23:0, rate change delay time
   * - 0x0108 + 0x40 N
     - ``SNTT_LIMIT``
     - RW
     - core
     - 983040
     - bits 23:0, speed-negotiation transmit time
   * - 0x010C + 0x40 N
     - ``SNLT_LIMIT``
     - RW
     - core
     - 921600
     - bits 23:0, speed-negotiation lock time, at most ``SNTT_LIMIT``
   * - 0x0110 + 0x40 N
     - ``OOB_IDLE_MIN``
     - RW
     - core
     - 495
     - bits 15:0, shortest COMWAKE idle (55 ns)
   * - 0x0114 + 0x40 N
     - ``OOB_IDLE_T1``
     - RW
     - core
     - 1575
     - bits 15:0, COMWAKE to COMINIT boundary (175 ns)
   * - 0x0118 + 0x40 N
     - ``OOB_IDLE_T2``
     - RW
     - core
     - 4725
     - bits 15:0, COMINIT to COMSAS boundary (525 ns)
   * - 0x011C + 0x40 N
     - ``OOB_IDLE_MAX``
     - RW
     - core
     - 14175
     - bits 15:0, longest COMSAS idle (1575 ns)
   * - 0x0120 + 0x40 N
     - ``STATUS_A``
     - RO
     - core
     - 0
     - side A status, below
   * - 0x0124 + 0x40 N
     - ``STATUS_B``
     - RO
     - core
     - 0
     - side B status
   * - 0x0128 + 0x40 N
     - ``FEC_A``
     - RO
     - core
     - 0
     - bits 15:0 corrected codewords, bits 31:16 uncorrectable codewords, both saturating
   * - 0x012C + 0x40 N
     - ``FEC_B``
     - RO
     - core
     - 0
     - the same for side B
   * - 0x0200 + 8 L
     - ``LOG_PTR``
     - RO
     - core
     - 0
     - bits 7:0 next entry to write, bits 16:8 entries held (0 to 256)
   * - 0x0204 + 8 L
     - ``LOG_LOST``
     - RO
     - core
     - 0
     - bits 15:0 entries overwritten while the log was full, saturating
   * - 0x4000 + 0x800 L + 8 E
     - log entry, low word
     - RO
     - core
     - none
     - bits 31:0 of entry E of log L
   * - 0x4004 + 0x800 L + 8 E
     - log entry, high word
     - RO
     - cfg
     - none
     - bits 63:32 of the entry captured by the last low-word read

Log L belongs to lane ``L / 2``, side A for even L and side B for odd L. The reset values of the limits are
the SAS times in ticks: 750,000, 163,840 and 153,600 OOB intervals of 6 ticks.

The reset values are the same for either value of ``rate_sel``, except that of ``QUAD_STATUS``. The core_clk
domain resets on pll22_clk, and with ``rate_sel`` at 0 the core mux switches to pll12_clk before the first
core-domain access can complete, so the first read of ``QUAD_STATUS`` returns the value that ``rate_sel`` had
at reset. ``TIMESTAMP`` is 0 when the core reset is released and counts from then, so its first read returns
the ticks since the release. The bits of ``STATUS_A`` and ``STATUS_B`` that follow a pin (``cdr_lock`` and
``rx_idle``) follow it during reset too.

.. list-table:: ``STATUS_A`` and ``STATUS_B``
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``cdr_lock``, synchronized
   * - 1
     - ``on_rclk``: the side's clock mux passes the recovered clock
   * - 2
     - ``align_lock``: comma alignment (12G) or block lock (22.5G)
   * - 3
     - ``rx_idle``, synchronized
   * - 5:4
     - last OOB class (0 none, 1 COMINIT, 2 COMSAS, 3 COMWAKE)
   * - 7:6
     - speed-negotiation state (0 idle, 1 RCDT, 2 SNTT, 3 done)
   * - 11:8
     - speed-negotiation window number
   * - 19:12
     - coefficient request R last detected on this side
   * - 26:20
     - events dropped, saturating at 127: raised while the queue was full, or replaced while pending by a
       newer event of the same source. Events discarded because ``events_x_en`` is 0 are not counted, nor
       are those that were pending when the bit was cleared.
   * - 31:27
     - elastic buffer level as the read side sees it

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AXI write and read requests pending together
     - A read is taken only while the slave is idle and ``AWVALID`` is 0. A write whose address is presented
       therefore goes first and waits for its data, and a read of the same address then returns the written
       value. A read presented while the slave is idle, before the write address, is taken first.
   * - Log write and AXI read of one SRAM in the same core cycle
     - The log write is made in that cycle and the read in the next, so a read of the entry being written
       returns the new event. A read waits at most one cycle for the SRAM.
   * - Event to be queued while the queue holds ``EVQ_DEPTH`` entries
     - An event is dropped when the queue is full in the cycle at whose end it would be queued, and the drop
       count of that side rises by one. An entry that leaves at that edge makes no room.
   * - Log write while the log holds 256 entries
     - The oldest entry is overwritten, the count stays 256 and ``LOG_LOST`` rises by one.
   * - 64-bit entry read as two words
     - The low-word read captures all 64 bits of the entry. The high-word read returns the captured high half
       and does not touch the SRAM, so the two halves always belong to one event, even if the log wraps in
       between. Read the low word first.
   * - Access while the core_clk domain is in reset
     - Any access to a core-domain register or the log window returns SLVERR (read data 0) and changes
       nothing. An access in flight when that reset asserts completes with SLVERR. ``ID`` and the high word
       remain served.
   * - Access in the first cycles after the core_clk domain's reset ends
     - Core-domain accesses return SLVERR until the release has passed the lane and top reset synchronizers
       and the cfg_clk side has seen it: at most 8 cfg_clk cycles after ``core_rst_n`` rises. After that the
       registers hold their reset values.
   * - Access while the cfg_clk domain is in reset
     - ``cfg_clk`` is stopped and the slave accepts nothing (every ready and valid output is 0). A
       transaction in flight when the reset asserts is abandoned without a response. A write that had reached
       the core domain completes there. Core-domain registers keep their values.
   * - Access in the first cycles after the cfg_clk domain's reset ends
     - The slave accepts transfers at most 8 cfg_clk cycles after ``cfg_rst_n`` rises and serves them
       normally, and a read returns the values written before the reset.
   * - Side reset (``side_a_rst`` = 1)
     - Side A's receive domain, its elastic buffer (both sides) and its status receivers are held in
       reset. ``b_tx_idle`` is 1, ``b_tx_word`` is 0, ``b_tx_coef`` is 0 and the side's ``align_lock``,
       coefficient and FEC fields read 0. The core_clk units of side A (OOB detector, window timers) keep
       running. After the bit is cleared the stream restarts re-centred, as after a clock switch.
