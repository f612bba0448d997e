.. ============================================================================
.. interface.rst : ports, formats and registers of Mallard-BMA
.. ============================================================================

===================================
Mallard-BMA Interface Specification
===================================

.. sectnum::
   :depth: 2

Ports of bma_top
================

The block ``bma_top`` receives four channelizer streams on its south edge and
exchanges schedule entries, estimates and ring frames with the chip on its
north edge. The 1,024-bit bus crosses it from west to east. Clock rates,
modes, the port clock mux and the lengths of the resets are given in the
Mallard-BMA Specification, which this document completes. The ports are
listed in the following table. Index p runs from 0 to 3.

================  ===  =====  ==========  =====  ============================
Port              Dir  Width  Clock       Edge   Protocol
================  ===  =====  ==========  =====  ============================
chp_data          in   512    port p      south  valid only, with chp_valid
chp_valid         in   1      port p      south  high for a valid word
clk_pfp           in   1      clock       south  full-rate port clock
clk_php           in   1      clock       south  reduced-rate port clock
rst_portp_n       in   1      async       south  port reset, active low
rate_sel[3:0]     in   4      static      south  bit p selects clk_php
sched_data        in   64     clk_core    north  schedule entry
sched_valid       in   1      clk_core    north  valid/ready
sched_ready       out  1      clk_core    north  valid/ready, registered
est_data          out  256    clk_core    north  estimate word, registered
est_valid         out  1      clk_core    north  valid/ready, registered
est_ready         in   1      clk_core    north  valid/ready
ring_in           in   16     clk_ring    north  one frame a cycle
ring_out          out  16     clk_ring    north  one frame a cycle, registered
clk_core          in   1      clock       north  core clock
clk_ring          in   1      clock       north  ring clock
clk_scan          in   1      clock       north  scan shift clock
rst_core_n        in   1      async       north  core reset, active low
rst_ring_n        in   1      async       north  ring reset, active low
scan_mode         in   1      static      north  high in scan_shift
scan_en           in   1      clk_scan    north  shift enable
scan_in           in   72     clk_scan    north  scan chain inputs
scan_out          out  72     clk_scan    north  scan chain outputs
bus_in            in   1024   clk_core    west   registered at the west edge
bus_out           out  1024   clk_core    east   registered at the east edge
================  ===  =====  ==========  =====  ============================

Here chp_data stands for ``ch0_data`` to ``ch3_data``, and the port p clock is
``clk_pfp`` when ``rate_sel[p]`` is 0 and ``clk_php`` when it is 1. The scan
bits ``[7:0]`` are the eight top chains and bits ``[8+16p+15:8+16p]`` the 16
chains of partition p. In the RTL the scan outputs are tied low, because the
chains are stitched after placement.

Every output of ``bma_top`` except ``scan_out`` is driven by a register. The
inputs ``rate_sel`` and ``scan_mode`` change only while the affected domains
are held in reset.

Ports of bma_port
=================

The partition ``bma_port`` is placed four times. Its ports are listed in the
following table. The port clock is the output of its own port clock mux.

==============  ===  =====  ==========  =====  ==============================
Port            Dir  Width  Clock       Edge   Protocol
==============  ===  =====  ==========  =====  ==============================
ch_data         in   512    port        south  valid only, with ch_valid
ch_valid        in   1      port        south  high for a valid word
clk_pf          in   1      clock       south  full-rate source of the mux
clk_ph          in   1      clock       south  reduced-rate source of the mux
rst_port_n      in   1      async       south  port reset, active low
rate_sel        in   1      static      south  1 selects clk_ph
win_data        out  512    clk_core    north  window word, registered
win_valid       out  1      clk_core    north  valid only, registered
win_first       out  1      clk_core    north  marks window sample 0
win_last        out  1      clk_core    north  marks the trailer word
win_grant       in   1      clk_core    north  toggle, one credit a change
win_alive       out  1      clk_core    north  level, registered
sched_data      in   64     clk_core    north  schedule entry
sched_valid     in   1      clk_core    north  valid/ready
sched_ready     out  1      clk_core    north  valid/ready, registered
cfg_data        in   16     clk_ring    north  [7:0] threshold, [15:8] floor
cfg_load        in   1      clk_ring    north  toggle, load cfg_data
ring_alive      in   1      clk_ring    north  level, ring domain running
stat_event      out  3      port        north  event toggles, registered
clk_core        in   1      clock       north  core clock
clk_scan        in   1      clock       north  scan shift clock
rst_core_n      in   1      async       north  core reset, active low
scan_mode       in   1      static      north  high in scan_shift
scan_en         in   1      clk_scan    north  shift enable
scan_in         in   16     clk_scan    north  scan chain inputs
scan_out        out  16     clk_scan    north  scan chain outputs
==============  ===  =====  ==========  =====  ==============================

Every output of ``bma_port`` is driven by a register and every input goes to
a register or a synchronizer, so each crossing of the boundary is register to
register. The signals ``win_alive``, ``ring_alive``, ``win_grant``,
``cfg_load`` and ``stat_event`` are synchronized by their receivers.

Data formats
============

Channelizer word
----------------

A channelizer word holds one sample of each of the 16 subcarriers. Bits
``32k+31`` to ``32k`` hold subcarrier k, as given in the following table. Each
field is an 8-bit two's complement value.

=============  =======
Bits           Field
=============  =======
32k+7:32k      X-pol I
32k+15:32k+8   X-pol Q
32k+23:32k+16  Y-pol I
32k+31:32k+24  Y-pol Q
=============  =======

Schedule entry
--------------

A schedule entry names a port and the value of its valid-sample counter at
which the window opens. Its fields are given in the following table.

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
31:0     start     counter value of window sample 0
47:32    tag       burst tag, returned in the trailer and the estimate words
49:48    port      target port
63:50    reserved  ignored, written as zero
=======  ========  ============================================================

Window words
------------

A window is 128 sample words followed by one trailer word. Sample word i
(``i`` = 0 to 127) is the channelizer word of the sample whose counter value
is ``start + i``, unchanged. Word 0 has ``win_first`` high and the trailer has
``win_last`` high. The two marks are never set on one word. The trailer
fields are given in the following table.

===========  =========  ======================================================
Bits         Field      Meaning
===========  =========  ======================================================
8k+6:8k      peak       window index chosen for subcarrier k (Capture)
8k+7         detected   a span of subcarrier k passed the threshold
143:128      tag        tag of the schedule entry
175:144      start      start of the schedule entry
511:176      zero       zero
===========  =========  ======================================================

Estimate word
-------------

An estimate word carries the result for one subcarrier. Its fields are given
in the following table. The formats of the matrix, the offset, the power and
the residual are defined in the Estimator chapter of the Mallard-BMA
Specification.

=========  =========  =========================================================
Bits       Field      Meaning
=========  =========  =========================================================
127:0      matrix     w00re, w00im, w01re, w01im, w10re, w10im, w11re, w11im,
                      16 bits each from the low end, signed Q2.13
151:128    offset     phase increment per sample, signed, in units of 2^-20
                      turn
175:152    power      final power estimate
199:176    residual   residual error
215:200    tag        tag of the window
221:216    index      subcarrier index s = 16p + k
222        fresh      the buffer of port p was taken in this round
223        detected   the trailer flag of subcarrier k
230:224    peak       the trailer peak index of subcarrier k
255:231    zero       zero
=========  =========  =========================================================

A word with ``fresh`` clear has every other field zero except ``index``. A
word with ``fresh`` set and ``detected`` clear carries the tag, the index and
the peak, with the four estimate fields zero.

Ring frames
-----------

The ring carries one 16-bit frame per clk_ring cycle. The frame types are
given in the following table.

======  =========  ===========================================================
Type    Bit 15     Content
======  =========  ===========================================================
idle    0          no request
header  1          bit 14 is 1 for a write and 0 for a read, bits 13:8 hold
                   the node id and bits 7:0 the register address
data    any        the frame right after a header, whatever its bit 15
======  =========  ===========================================================

Protocols
=========

Channelizer stream
------------------

Each port clock cycle with ``chp_valid`` high delivers one sample word. The
port's 32-bit valid-sample counter gives each valid sample a count, starting
at 0 with the first valid sample after the port domain leaves reset and
wrapping at 2^32. Words with the valid bit low are not counted and do not
move the correlators. There is no back-pressure.

Schedule stream
---------------

The MAC and the block use valid/ready. An entry is transferred at a
``clk_core`` edge where ``sched_valid`` and ``sched_ready`` are both high.
``sched_valid`` and ``sched_data`` must then hold until the transfer.
``sched_ready`` does not depend on ``sched_valid`` in the same cycle.

The router passes entries to the partitions in arrival order through one
holding stage. An entry whose port has room leaves the stage in the next
cycle, and the router takes at least one entry every two cycles while the
addressed ports have room. While the holding stage keeps an entry for a port
that has no room, ``sched_ready`` is low and later entries for every port
wait. The MAC must therefore send entries in order of opening time across all
ports. The number of entries that a port can hold is derived in the Schedule
path section of the Mallard-BMA Specification.

In any cycle in which the holding stage keeps an entry for a port whose
``win_alive`` is low, the entry is discarded and counted in register 0x1C.

Capture
-------

The capture controller of a port takes its entries in order, one at a time.
For the entry it holds, it computes ``d = (count - start) mod 2^32`` for each
valid sample as it arrives, and acts as given in the following table.

+--------------------------------+----------------------------------------------------+
| Value of d                     | Action                                             |
+================================+====================================================+
| 0, with a credit held and no   | Open the window with this sample as word 0, use    |
| window open or trailer pending | the credit and take the next entry.                |
+--------------------------------+----------------------------------------------------+
| 0, otherwise                   | Drop the entry, count it as no credit and take the |
|                                | next entry.                                        |
+--------------------------------+----------------------------------------------------+
| 1 to 2^31 - 1                  | Drop the entry, count it as late and take the next |
|                                | entry.                                             |
+--------------------------------+----------------------------------------------------+
| 2^31 to 2^32 - 1               | Wait.                                              |
+--------------------------------+----------------------------------------------------+

An entry is never late when it is transferred on the schedule stream at least
16 clk_core cycles plus 16 port clock cycles before the word of its start
sample reaches ``chp_data``, and the schedule path of its port is empty. After
an entry leaves the capture controller, the next entry is compared from the
third port clock cycle on, so its start must lie at least 16 samples after the
start of the previous entry, or after the sample at which that entry was
dropped.

Each subcarrier is searched for a step in sample power over the floor, with
the rule, the span of three indices and the threshold test given in the
Detection section of the Mallard-BMA Specification. The trailer carries, for
each subcarrier, the following:

* flag set, with the index chosen in the first span of the window that passed
  the threshold
* flag clear, with the index chosen in the last span, where no span passed
* flag clear and index 0, where the window holds no confirmed step

A span opens only for a step at window index 1 to ``126 - 2 CORR_LEN``, so the
start of a schedule entry must lie from 1 to ``126 - 2 CORR_LEN`` samples
before the first preamble sample, as derived in the Window margin section of
the Mallard-BMA Specification. A window that opens at count 0 after a reset
takes no step at index 1 or 2, because the samples before count 0 count as
over the floor.

After sample 127 the detector finishes and the trailer is written within 64
port clock cycles. The partition holds at most one credit. It gains the credit
on a change of ``win_grant`` and uses it when a window opens.

Window transfer
---------------

The window words reach the top on ``win_*`` in order, one word in a cycle with
``win_valid`` high, possibly with idle cycles between them. The window writer
of port p discards words until one is marked first. It then writes sample word
i to address i of buffers 8p to 8p+7, bits ``64j+63`` to ``64j`` to buffer
``8p+j``, and keeps trailer bits 175 to 0. A word marked first while a window
is filling starts the window again at address 0.

The buffer state of each port moves as given in the Buffer ownership section
of the Mallard-BMA Specification. When the state of port p is free and
``win_alive[p]`` is high, the top changes ``win_grant`` once and the state
becomes filling. A trailer sets it held. Words that arrive in any other state
are discarded.

Estimate stream
---------------

The streamer sends the 64 words of the last finished round on ``est_*`` in
subcarrier order, from index 0 to 63, with valid/ready as for the schedule
stream. ``est_valid`` and ``est_data`` hold until the transfer. Between the
64th word of one round and the first word of the next, ``est_valid`` is low.
Before the first round after a core reset has ended there is nothing to send.

Ring
----

The ring node has node id 0. Each frame passes from ``ring_in`` to
``ring_out`` with one clk_ring cycle of delay, and frames for other node ids
pass unchanged. For a header with node id 0 the node acts as given in the
following table.

=====  ========================================================================
Op     Action
=====  ========================================================================
write  passes the header and the data frame unchanged and writes the data frame
       to the register at the address
read   passes the header and replaces the data frame with the register value
=====  ========================================================================

A read returns the register value in the cycle in which the data frame is
replaced, before any update in that cycle. Reads of unlisted addresses return
zero, and writes to them or to read-only registers are ignored.

Configuration and events
------------------------

The threshold and floor registers of port p drive ``cfg_data`` of its
partition, bits 7:0 and 15:8. One clk_ring cycle after a write to registers
0x04 to 0x07 or 0x0C to 0x0F the ring node changes the matching
``cfg_load``, and after a write to 0x08 or 0x09 the core load toggle. In a
ring reset ``cfg_data`` keeps its value until ``ring_alive`` has been low for
a clk_ring cycle.

The bits of one ``cfg_data`` change may arrive up to 1,350 ps apart, and a
receiver can take a load at any edge. Each receiver therefore passes
``cfg_data`` through a two-stage synchronizer per bit and keeps a settled
word, which takes a new value only when four successive samples agree. The
settled word is never a mix of old and new bits, and it follows a change
within six receiver cycles of its last bit, before the change of
``cfg_load`` is seen. Every load takes the settled word at the edge at which
it is applied.

A partition loads the settled word into its threshold and floor two or three
port cycles after a change of ``cfg_load`` arrives while ``ring_alive`` is
high, two or three port cycles after ``ring_alive`` rises, and in the first
port cycle after each partition reset. A load that falls while a window is
open or waiting for its trailer is held until the trailer is written, and
then takes the settled word at that edge. One window therefore sees one
threshold and one floor, each a written value, old or new, whole. The
estimator parameters at 0x08 and 0x09 are loaded into the core domain under
the same rules, with the core reset in place of the partition reset. A load
that falls in a slot takes effect from the next slot, so each estimate word
is computed with one mu0 and one forgetting shift.

Each ``stat_event`` bit reports one kind of event as a change of level, as
given in the following table.

===  =================================  ========
Bit  Event                              Counter
===  =================================  ========
0    window captured, trailer written   0x10+p
1    entry dropped for lack of credit   0x14+p
2    entry dropped as late              0x18+p
===  =================================  ========

A partition keeps an 8-bit saturating count of pending events of each kind and
changes a bit only when at least 32 of its port clock cycles have passed since
the previous change of that bit, and never in the first 128 port clock cycles
after the partition leaves reset. Outside that time an event is counted within
``32 (n + 1)`` port clock cycles plus four clk_ring cycles, where n is the
number of pending events of its kind before it. Router discards reach
register 0x1C in the same way, counted in clk_core cycles.

Bus
---

A word at ``bus_in`` captured at clk_core edge n appears at ``bus_out`` after
edge n+2. The bus has no reset and no valid bit.

Ring registers
==============

The registers are 16 bits wide. Fields not listed read as zero. The registers
are given in the following table.

=========  ==============  ====  =========  =====================================
Address    Name            Type  Reset      Content
=========  ==============  ====  =========  =====================================
0x00       identity        RO    0xB3A1     fixed value
0x04+p     threshold p     RW    4L/3       [7:0] detection threshold T of port p,
                                            unsigned 4.4, reset value
                                            floor(4L/3) for L = CORR_LEN
                                            (0x0008 at 6). T of 8L + 1 or more
                                            flags nothing, and T = 0 passes
                                            every span with E > 0
0x08       step            RW    below      [7:0] NLMS step mu0
0x09       forgetting      RW    below      [2:0] power forgetting shift s,
                                            lambda = 1 - 2^-s
0x0C+p     floor p         RW    0x0040     [7:0] detection floor f of port p,
                                            F = 16 f. f = 0 detects nothing
0x10+p     captured p      RO    0          windows captured by port p
0x14+p     no credit p     RO    0          entries of port p dropped for lack
                                            of credit
0x18+p     late p          RO    0          entries of port p dropped as late
0x1C       discarded       RO    0          entries discarded by the router
0x20       round length    RO    0          core cycles between the starts of
                                            the last two rounds, saturating
                                            at 0xFFFF
0x21       latency         RO    0          largest core cycles from a slot
                                            start to its bank write since the
                                            last core reset
=========  ==============  ====  =========  =====================================

The counters at 0x10 to 0x1C wrap at 2^16 and are cleared only by the ring
reset. Registers 0x20 and 0x21 are copies from the core domain and follow it
within six clk_ring cycles plus three clk_core cycles. While the core is in
reset they keep their last value. The reset values of 0x08 and 0x09 are the
defaults given in the Estimator chapter of the Mallard-BMA Specification.

Contention and ordering
=======================

The outcome of every case in which two requests can meet on one address or
resource is given in the following table.

+------------------------------------+------------------------------------------------------+
| Case                               | Outcome                                              |
+====================================+======================================================+
| Trailer and ``win_alive`` low seen | ``win_alive`` low wins. The window is dropped and    |
| in one cycle                       | the buffer becomes free.                             |
+------------------------------------+------------------------------------------------------+
| Trailer seen before ``win_alive``  | The buffer is held and is served. A held or taken    |
| falls                              | buffer ignores a partition reset.                    |
+------------------------------------+------------------------------------------------------+
| Grant due while ``win_alive`` is   | No grant. The top changes ``win_grant`` in the first |
| low                                | cycle in which the state is free and ``win_alive``   |
|                                    | is high.                                             |
+------------------------------------+------------------------------------------------------+
| Partition reset with a credit      | The credit is lost. The filling state returns to     |
| unused                             | free, and a new grant follows once ``win_alive`` is  |
|                                    | high.                                                |
+------------------------------------+------------------------------------------------------+
| Trailer written in the first cycle | The take decision uses the state at the start of the |
| of slot 16p                        | slot, so the window is not taken and is served in    |
|                                    | the next round.                                      |
+------------------------------------+------------------------------------------------------+
| Round end with ``est_ready`` held  | The banks swap only when all 64 words of the other   |
| low                                | bank have been sent. The estimator waits, buffers    |
|                                    | stay held, and windows that find no credit are       |
|                                    | dropped and counted. No estimate is overwritten.     |
+------------------------------------+------------------------------------------------------+
| Entry for a full port              | Head of line. ``sched_ready`` is low and entries for |
|                                    | other ports wait.                                    |
+------------------------------------+------------------------------------------------------+
| Window opening without a credit,   | The entry is dropped and counted as no credit.       |
| or while a window is open          |                                                      |
+------------------------------------+------------------------------------------------------+
| Two entries with one start for one | The first opens or is dropped. The second is first   |
| port                               | compared some samples later, finds d of 1 or more    |
|                                    | and is dropped as late.                              |
+------------------------------------+------------------------------------------------------+
| Late entry                         | Dropped and counted as late. Counting is exact up to |
|                                    | 255 pending late events of the port.                 |
+------------------------------------+------------------------------------------------------+
| Entry for a port in reset          | Discarded by the router and counted in 0x1C. Other   |
|                                    | ports are not stalled.                               |
+------------------------------------+------------------------------------------------------+
| Entries inside a partition at its  | Lost without a count.                                |
| reset                              |                                                      |
+------------------------------------+------------------------------------------------------+
| Entry offered right after a core   | Not accepted. ``sched_ready`` stays low until, for   |
| reset                              | every port, ``win_alive`` is high or the port's own  |
|                                    | reset is asserted.                                   |
+------------------------------------+------------------------------------------------------+
| Events faster than clk_ring        | Kept in the pending count and sent 32 source cycles  |
|                                    | apart. Counts are exact up to 255 pending events of  |
|                                    | one kind.                                            |
+------------------------------------+------------------------------------------------------+
| Threshold or floor write while a   | The load waits until the trailer of that window is   |
| window is open                     | written. The window uses the old values.             |
+------------------------------------+------------------------------------------------------+
| Ring reset and configuration       | Every receiver ignores ``cfg_load`` while            |
|                                    | ``ring_alive`` is low and loads the default          |
|                                    | ``cfg_data`` once when it rises. A load that waits   |
|                                    | for a trailer when ``ring_alive`` falls is dropped.  |
|                                    | A write during a partition reset is loaded when the  |
|                                    | partition leaves reset.                              |
+------------------------------------+------------------------------------------------------+
| Counter update and read in one     | The read returns the value before the update.        |
| ring cycle                         |                                                      |
+------------------------------------+------------------------------------------------------+
| Buffer read and write              | Never on one buffer, because taken buffers are read  |
|                                    | and filling buffers are written.                     |
+------------------------------------+------------------------------------------------------+
| Bank read and write                | Never on one bank, because the streamer reads the    |
|                                    | bank that the estimator does not write.              |
+------------------------------------+------------------------------------------------------+

The relative order of counter updates for different ports or kinds of event
is free, and so is the order of counter updates relative to the estimate
stream.

Resets
======

The effect of each reset on the internal state, its minimum length and its
release time are given in the Resets section of the Mallard-BMA
Specification. What each port does while the reset of its domain is asserted,
and in the first cycle after the domain leaves reset, is given in the
following table.

+--------------------+--------------------+--------------------------+------------------------------+
| Port               | Reset              | While in reset           | First cycle after            |
+====================+====================+==========================+==============================+
| ``chp_data``,      | ``rst_portp_n`` or | ignored, not counted     | a valid sample is counted as |
| ``chp_valid``      | ``rst_core_n``     |                          | 0 (10 to 14 port cycles      |
|                    |                    |                          | after the release)           |
+--------------------+--------------------+--------------------------+------------------------------+
| ``sched_ready``    | ``rst_core_n``     | low                      | low until every port has     |
|                    |                    |                          | ``win_alive`` high or its    |
|                    |                    |                          | own reset asserted           |
+--------------------+--------------------+--------------------------+------------------------------+
| ``sched_ready``    | ``rst_portp_n``    | unchanged, entries for p | unchanged, entries for p     |
|                    |                    | discarded while          | pass from the first cycle in |
|                    |                    | ``win_alive[p]`` is low  | which ``win_alive[p]`` is    |
|                    |                    |                          | high                         |
+--------------------+--------------------+--------------------------+------------------------------+
| ``est_valid``,     | ``rst_core_n``     | low, the words of the    | low until the first round    |
| ``est_data``       |                    | bank in flight are lost  | has ended                    |
+--------------------+--------------------+--------------------------+------------------------------+
| ``ring_out``       | ``rst_ring_n``     | zero, ``ring_in``        | zero, and the frame received |
|                    |                    | ignored                  | in that cycle is handled     |
+--------------------+--------------------+--------------------------+------------------------------+
| ``bus_out``        | any                | runs                     | runs                         |
+--------------------+--------------------+--------------------------+------------------------------+
| ``win_valid``      | ``rst_port_n`` or  | low                      | low until a window opens     |
|                    | ``rst_core_n``     |                          |                              |
+--------------------+--------------------+--------------------------+------------------------------+
| ``win_alive``      | ``rst_port_n`` or  | low from the first       | rises 2 to 4 clk_core cycles |
|                    | ``rst_core_n``     | clk_core edge after the  | after the port domain leaves |
|                    |                    | assertion                | reset                        |
+--------------------+--------------------+--------------------------+------------------------------+
| partition          | ``rst_port_n`` or  | low                      | low, then high 2 to 4        |
| ``sched_ready``    | ``rst_core_n``     |                          | clk_core cycles after the    |
|                    |                    |                          | port domain leaves reset, as |
|                    |                    |                          | ``win_alive`` rises (the     |
|                    |                    |                          | schedule FIFO is empty)      |
+--------------------+--------------------+--------------------------+------------------------------+
| ``stat_event``     | ``rst_port_n`` or  | zero once the port clock | zero, receivers take the     |
|                    | ``rst_core_n``     | runs, receivers ignore   | level as seen                |
|                    |                    | it                       |                              |
+--------------------+--------------------+--------------------------+------------------------------+
| ``win_grant``,     | ``rst_port_n`` or  | ignored                  | the level is taken as seen,  |
| ``cfg_load``       | ``rst_core_n``     |                          | no event                     |
+--------------------+--------------------+--------------------------+------------------------------+

A port reset stops the port clock of its partition until the release. A port
accepts no transfer while the logic behind it is in reset. A reset of either
side never counts an event that did not happen. Events still pending in a
partition when it is reset are lost.
