Ylivieska-BTAG interface
========================

This is what the block shows at its ports and registers. Times are in units
of 1/64 core cycle (150.24 ps) and cycles are core_clk cycles unless a
fab_clk cycle is named.

Ports
-----

Functional inputs are sampled and outputs launched on the rising edge of
their clock.

==================  ====  =====  ==========  =================================
port                dir   width  clock       function
==================  ====  =====  ==========  =================================
core_clk            in    1                  core clock, 104 MHz
core_rst_n          in    1      async       core reset, active low
hit_valid           in    8      core_clk    octant k has a hit this cycle
hit_data            in    256    core_clk    octant k in bits 32k+31:32k:
                                             channel 31:24, leading time
                                             23:8, time over threshold 7:0
trk_valid           in    1      core_clk    a track this cycle
trk_data            in    64     core_clk    time 15:0, identifier 28:16,
                                             63:29 not used
cand_valid          out   1      core_clk    a candidate this cycle
cand_data           out   64     core_clk    candidate word (below)
fab_clk             in    1                  AHB HCLK, 50 MHz
fab_rst_n           in    1      async       AHB HRESETn
ahb_hsel            in    1      fab_clk     HSEL
ahb_haddr           in    16     fab_clk     HADDR, byte address
ahb_htrans          in    2      fab_clk     HTRANS
ahb_hwrite          in    1      fab_clk     HWRITE
ahb_hsize           in    3      fab_clk     HSIZE, only 010 accepted
ahb_hwdata          in    32     fab_clk     HWDATA
ahb_hready          in    1      fab_clk     HREADY
ahb_hreadyout       out   1      fab_clk     HREADYOUT, registered
ahb_hresp           out   1      fab_clk     HRESP, registered
ahb_hrdata          out   32     fab_clk     HRDATA, registered
test_mode           in    1      static      bypasses the core reset
                                             synchronizer
scan_en             in    1      static      scan shift enable
scan_in             in    9                  chain inputs, 8 core, 1 fabric
scan_out            out   9                  chain outputs
==================  ====  =====  ==========  =================================

The candidate word:

===========  ================================================================
bits         field
===========  ================================================================
15:0         mean time
21:16        hit count
29:22        octant mask
31:30        match code: 00 no track, 01 track A, 10 split between A and B
44:32        track A identifier (zero with code 00)
57:45        track B identifier (zero unless code 10)
63:58        hits that go to B (zero unless code 10)
===========  ================================================================

``cand_data`` is zero in every cycle in which ``cand_valid`` is low.

Hits, tracks and candidates
---------------------------

Hits and tracks have no backpressure. They are accepted in every cycle while
``run`` is set, and ignored otherwise. The input contract and the checks on
it are in the specification. A candidate leaves exactly 93 cycles after the
earliest-arriving of its hits was sampled, or 94 to 96 cycles after it when
earlier candidates hold the output cycles before (see `Collisions`_). At 93
cycles the output register launches the candidate at the 92nd rising edge of
core_clk after the edge that sampled the hit, and the receiver samples it at
the 93rd.

Registers
---------

All registers are 32 bits wide and reached by word accesses. Bits not listed
read as zero and ignore writes.

========  ================  ====  ======  ======================================
address   name              type  reset   function
========  ================  ====  ======  ======================================
0x0000    CTRL              RW    0       bit 0 ``run``
0x0004    WINDOW            RW    13      bits 4:0 cluster window ``w`` in units;
                                          a write below 7 stores 7, above 20
                                          stores 20
0x0008    MATCH_DIST        RW    64      bits 9:0 greatest track distance
0x000C    SPLIT_MARGIN      RW    16      bits 7:0 overlap margin
0x0010    LINK_TIMEOUT      RW    4096    bits 15:0 idle cycles before a
                                          stream is lost (0 acts as 1)
0x0014    LATE_COUNT        RC    0       bits 15:0 hits dropped as late,
                                          saturating
0x0018    FULL_COUNT        RC    0       bits 15:0 hits dropped at a full
                                          queue, saturating
0x001C    CAND_DROP_COUNT   RC    0       bits 15:0 candidates dropped,
                                          saturating
0x0020    TRACK_DROP_COUNT  RC    0       bits 15:0 tracks dropped, saturating
0x0024    LINK_STATUS       RO    0       bits 8:0 locked streams (8 is the
                                          track stream)
0x0100    LOG_COUNT         RO    0       bits 8:0 records waiting in the log
0x0104    LOG_LO            RO    0       low word of the oldest record
0x0108    LOG_HI            RO    0       high word of the oldest record;
                                          reading it removes the record
0x2000-   CAL               RW    --      octant k, channel c at 0x2000 +
0x3FFC                                    0x400 k + 4 c: offset in 15:0, slew
                                          in 31:16
========  ================  ====  ======  ======================================

``WINDOW`` is read by the clusterer and the matcher in every cycle, and a
new value is used within two cycles of the write. A write while ``run`` is
set therefore applies to seeds already in the history and to the bin
centres of candidates already waiting in the candidate buffer, so it must be
made while ``run`` is low. The testbench writes it only then.

RC registers are read normally and cleared by any write. Registers below
0x0100 and the CAL tables are in the core domain. LOG_COUNT, LOG_LO and
LOG_HI are in the fabric domain. The CAL tables have no reset value.

Bus transfers
-------------

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high. Its data phase has at least one wait state. ``ahb_hwdata`` is
sampled at the first rising edge of the data phase, and not before the fifth
rising edge of fab_clk after ``fab_rst_n`` rises. A transfer ends with an
ERROR response (two cycles, ``ahb_hresp`` high, ``ahb_hreadyout`` low then
high) and no effect when:

- ``ahb_hsize`` is not 010 or ``ahb_haddr[1:0]`` is not 00;
- the address is not in the map, or it is a write to LINK_STATUS or to a
  LOG register;
- it reaches a core register or the CAL tables while the core is in reset,
  as seen through the reset flag;
- it reaches the CAL tables while ``run`` is set.

A read of an ERROR transfer returns zero. ``ahb_hrdata`` is zero outside the
last cycle of a read's data phase. Outside a data phase, in reset too,
``ahb_hreadyout`` is high and ``ahb_hresp`` low.

Collisions
----------

==============================================  ==========================================
requests that meet                              outcome
==============================================  ==========================================
CAL access while ``run`` is set                 ERROR, table unchanged
bus access to the core during ``core_rst_n``    ERROR
core_rst_n falls during a core access           ERROR, or OKAY where the core
                                                acknowledged the access before the reset
                                                fell; a write may or may not have been
                                                done
fab_rst_n falls during a core access            a write whose data was sampled 2 or
                                                more fab_clk cycles before the reset
                                                is done; one closer to it may or may
                                                not be done, but never in part; the
                                                bus never sees the acknowledge
write to CTRL and a hit in the same cycle       the hit is judged by ``run`` before the
                                                write
two candidates due in one output cycle          the one chosen first keeps the cycle;
                                                the other takes the first free of the
                                                next three, else it is dropped
lock and loss events in one cycle               one record each, locked first
several streams with one event in one cycle     one record with all of them in its mask
event when the log has one free slot left       the event is dropped; a buffer-full
                                                record takes the slot
events while the log is full                    dropped until 64 slots are free, then a
                                                buffer-ready record is written
LOG_LO or LOG_HI read of an empty log           zero, nothing removed
LOG_LO and LOG_HI order                         free; only the LOG_HI read removes
                                                the record
read of a counter in the cycle that it counts   the read returns the value before that
                                                cycle's count
write that clears a counter in the cycle that   the counter is left with that cycle's
it counts                                       count
candidate compared before the matcher has       the candidate is dropped and
examined its tracks                             ``CAND_DROP_COUNT`` counts it
==============================================  ==========================================

Resets
------

=============  ===================================================  ===========
reset          what it returns to idle                              minimum
=============  ===================================================  ===========
core_rst_n     ``run``, queues, history, candidate and track        4 cycles of
               buffer valid bits, counters, link state, the log's   each clock
               write side, cycle counter and the candidate output
               register (``cand_valid`` and ``cand_data`` fall to
               zero as ``core_rst_n`` falls)
fab_rst_n      bus slave, handshake request side, the log's read    4 cycles of
               side                                                 each clock
=============  ===================================================  ===========

While either reset is low, both log pointers are held at zero, so the log is
empty afterwards. A bus transfer may start in the first fab_clk cycle after
``fab_rst_n`` rises and is served. A core access started within 5 fab_clk
cycles after ``core_rst_n`` rises may end with ERROR.
