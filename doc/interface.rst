BBMUX interface
===============

Registers
---------

Registers are 32 bits wide at 7-bit addresses. Unlisted addresses read as zero
and ignore writes, and so do the read-only bits of every register. Per-stream
fields sit at bits ``W s`` upwards in the tables below where a register holds
one field a stream.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - 31:0
     - RO
     - 0xBB3D0001
     - design identifier
   * - 0x01
     - CTRL
     - 0 IN_RESET, 1 CCM, 3:2 RO
     - RW
     - 0x3 (IN_RESET = 1, CCM = 1, RO = 0)
     - input-port reset, MATYPE-1 CCM/ACM bit, roll-off field
   * - 0x02
     - STREAM_CTRL
     - 7:0 ENABLE, 15:8 NPD_EN
     - RW
     - 0
     - stream enable, null-packet deletion enable
   * - 0x03
     - STATUS
     - 0 BIST_REFUSED, 1 NO_FEASIBLE, 2 IN_ERROR, 15:8 DROP[s], 23:16 LATE[s]
     - W1C
     - 0
     - sticky events; writing 1 clears a bit
   * - 0x04
     - BIST
     - 0 START (write), 8 BUSY, 9 DONE, 10 PASS, 25:16 FAIL[9:0]
     - W / RO
     - 0
     - BIST start and result
   * - 0x05
     - FRAME_COUNT
     - 31:0
     - RO
     - 0
     - frames started, wrapping
   * - 0x06
     - PICK_COUNT
     - 15:0 NO_FEASIBLE, 31:16 PADDING
     - RO
     - 0
     - frames picked by rule 4 and by rule 3, saturating
   * - 0x07
     - ISCR
     - 21:0
     - RO
     - 0
     - current ISCR
   * - 0x08 + s
     - STREAM_CFG[s]
     - 21:0 DELAY, 28:22 BOUND
     - RW
     - 0
     - receiver delay in ISCR ticks, receiver bound in packets
   * - 0x10 + s
     - STREAM_STAT[s]
     - 15:0 DROP_COUNT, 31:16 LATE_COUNT
     - RO
     - 0
     - saturating counters
   * - 0x18 + s
     - STREAM_LEVEL[s]
     - 6:0 packets in chip, 14:8 model occupancy, 21:16 data ring slots,
       31:24 DNP counter
     - RO
     - 0
     - live levels
   * - 0x20
     - LAST_PICK
     - 2:0 stream, 3 padding, 5:4 rule (0 to 3 for rules 1 to 4), 17:6 data
       words
     - RO
     - 0
     - the latest pick
