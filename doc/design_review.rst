.. ============================================================================
.. design_review.rst : review findings on the Mallard-BMA plan
.. ============================================================================

=========================
Mallard-BMA Design Review
=========================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: ordinary traffic, limits, errors and
mode changes, and the budgets. A second review of the plan added cases S1 to
S6, and cases D1 to D10 were found while the specification and the reference
model were written. Cases D11 to D13 were found after the layout of
release 1.4. Each finding is given in the following table with its fix and the tests or runs
that cover it. Where a finding is covered only in part, or its check has not
passed yet, the entry says so.

+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| ID  | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                                   |
+=====+================================================+==========+==========================================+==============================================+
| R1  | Buffer p was released at the end of the slots  | high     | Four buffer states (free, filling, held, | Top bench run credit: windows that complete  |
|     | of port p whether or not it had been taken. A  |          | taken). Only a taken buffer is released  | inside the port's own slots, just before its |
|     | window opening at cycle 1,000 of a round was   |          | and only then is a new credit granted.   | first slot and at it, each followed by a     |
|     | released unread at cycle 4,096, and one still  |          | Service within 20,480 cycles of the      | window that must find no credit.             |
|     | filling then got its credit back, so the next  |          | trailer is specified.                    | tests/top_unit_tb.sv: a released buffer      |
|     | window wrote buffer 0 while the estimator read |          |                                          | grants again. tests/estimator_tb.sv: reads   |
|     | it.                                            |          |                                          | come only from the taken buffer of the slot. |
|     |                                                |          |                                          | A buffer read and written in one cycle is    |
|     |                                                |          |                                          | not seen at the ports, and shows only as     |
|     |                                                |          |                                          | estimate words that differ from the model.   |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R2  | A correlation coherent over both identical     | medium   | Each half is correlated separately and   | Model offset sweep, the partition unit case  |
|     | halves reaches 2 cos(phi/2) times one half. At |          | the squared magnitudes are summed, so    | offset_range (0, +-0.5 and +-0.95 of the     |
|     | 35 MHz and CORR_LEN = 16 the true peak was     |          | the true peak is twice the side peak     | range, L = 16) and top bench run credit      |
|     | 0.64 times the side peak, and the index landed |          | over an offset below fs/(2 CORR_LEN).    | (offsets up to +-0.95, L = 6). The benches   |
|     | 16 samples off.                                |          | That range is specified.                 | compare with the model. The sweep leaves a   |
|     |                                                |          |                                          | weakness, listed as D8.                      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R3  | The credit return was a 709 ps pulse, which    | medium   | The credit is a toggle (win_grant),      | Partition bench run reduced: 24 windows on   |
|     | holds no clk_ph rising edge in 25% of cases.   |          | synchronized and edge-detected in the    | clk_ph, each with its own grant, every one   |
|     | One lost return stopped the port for good.     |          | port domain.                             | checked. Top bench run credit: ports 2 and 3 |
|     |                                                |          |                                          | in func_reduced with gaps in the stream.     |
|     |                                                |          |                                          | tests/crossings_unit_tb.sv: one pulse for    |
|     |                                                |          |                                          | each grant toggle, and none from a toggle    |
|     |                                                |          |                                          | just before a port reset.                    |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R4  | Pulsing rst_port1_n at cycle 5,000, inside the | high     | The top owns the buffer state. A         | Top bench run resets: a port reset with the  |
|     | slots of port 1, set buffer 1 free and         |          | partition reset drops only a filling     | buffer taken, held and filling and with an   |
|     | restored the credit. The next window wrote     |          | window, held and taken buffers keep      | unused credit, each followed by a window     |
|     | buffer 10 while slot 21 read it.               |          | their state, and the partition leaves    | whose credit is checked.                     |
|     |                                                |          | reset with no credit.                    | tests/top_unit_tb.sv: a partition reset      |
|     |                                                |          |                                          | leaves held and taken buffers alone, and     |
|     |                                                |          |                                          | win_alive low while filling drops the        |
|     |                                                |          |                                          | window.                                      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R5  | The core reset did not reach the capture       | high     | Core and port resets are bridged into    | Top bench run transfer: a core reset at each |
|     | controller. A 20-cycle core reset from word 60 |          | both partition domains, the capture      | of 200 cycles from the window opening, on    |
|     | let words 83 to 127 be stored as samples 0 to  |          | controller abandons an open window, and  | all four ports. Partition bench run resets   |
|     | 44 and served as fresh.                        |          | win_first marks sample 0 so that the     | and the partition unit cases port_reset and  |
|     |                                                |          | writer discards words until a window     | core_reset: resets in the middle of a        |
|     |                                                |          | starts.                                  | window. tests/crossings_unit_tb.sv: window   |
|     |                                                |          |                                          | FIFO reset in mid-window.                    |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R6  | A port reset that reached one side of the      | high     | A partition reset clears both FIFO       | Top bench run schedule: late entries on both |
|     | schedule FIFO replayed five old entries.       |          | sides, the router discards and counts    | sides of the limit, an early entry, two      |
|     | Holding ready low for a port in reset stalled  |          | entries for a port in reset, and an      | entries with one start, entries for a port   |
|     | the other ports for 8.6 rounds. The rule 'more |          | entry is late when (count - start) mod   | in reset discarded and counted, and an entry |
|     | than 2^31 behind' dropped an entry 4,000       |          | 2^32 lies from 1 to 2^31 - 1.            | exactly 2^31 behind cleared by a port reset. |
|     | samples ahead and kept one 100 samples behind  |          |                                          | Partition bench run schedule and the         |
|     | for 3 s.                                       |          |                                          | partition unit case late_and_wrap.           |
|     |                                                |          |                                          | tests/crossings_unit_tb.sv: schedule FIFO    |
|     |                                                |          |                                          | with either reset in mid-traffic. The        |
|     |                                                |          |                                          | counter cannot wrap in a run, so a wrap is   |
|     |                                                |          |                                          | covered only by start values across 0 and    |
|     |                                                |          |                                          | 2^31.                                        |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R7  | Started from all ones with clk_scan idle, the  | high     | The enable stages are non-scan flops     | tests/run_clock_mux.sh: six ordered pairs,   |
|     | scan enable never cleared and clk_pf was never |          | cleared asynchronously by the port       | old source stopped after four cycles, start  |
|     | passed. A scan_mode change 100 ps into a       |          | reset, the old source runs four of its   | from all ones and at random, BENCH PASS on   |
|     | clk_core high phase gave a 100 ps pulse from a |          | cycles after a select change, and        | RTL, on the mux cells of the synthesized     |
|     | static mux.                                    |          | scan_mode changes only while every reset | partition netlist and on the routed          |
|     |                                                |          | is asserted.                             | partition netlist up to the first branch of  |
|     |                                                |          |                                          | the port tree (make check-clock-mux), in     |
|     |                                                |          |                                          | Verilator and the simulator. The routed run  |
|     |                                                |          |                                          | passes 9 of 9 runs and fails on a copy with  |
|     |                                                |          |                                          | an AND gate in place of the clk_pf clock     |
|     |                                                |          |                                          | gate. The simulations have zero delay, so    |
|     |                                                |          |                                          | pulse widths rest on the logic alone.        |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R8  | After a port reset the configuration depended  | medium   | Receivers take their last-seen value     | Top bench runs resets (each port reset and   |
|     | on whether the number of ring writes was odd   |          | from the synchronized level on leaving   | the ring reset alone in mid-traffic,         |
|     | or even, and resetting a stat_event sender     |          | reset, the configuration is loaded once  | counters compared) and schedule (one and two |
|     | counted an event that never happened.          |          | after every partition reset, and event   | writes before a ring reset alone, a port     |
|     |                                                |          | receivers ignore a sender in reset.      | reset after it, a threshold change by ring). |
|     |                                                |          |                                          | Partition bench run config.                  |
|     |                                                |          |                                          | tests/crossings_unit_tb.sv: ring reset after |
|     |                                                |          |                                          | an odd and an even number of writes, and a   |
|     |                                                |          |                                          | port reset alone reloads from the ring.      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R9  | At CORR_LEN = 16 the partition needs about     | high     | The outline is 110 x 198 um and the die  | Runs 01 and 02: first synthesis counts,      |
|     | 11,950 um2 before growth, which is 72% of the  |          | 498 x 320 um, set from the first         | which set CORR_LEN = 6 and the outline.      |
|     | first outline of 96 x 173 um.                  |          | synthesis area and checked in CI.        | flow/check_floorplan.py in CI (runs 07 and   |
|     |                                                |          |                                          | 12): outline, aspect and utilization after   |
|     |                                                |          |                                          | scan swap. check-layout on the first routed  |
|     |                                                |          |                                          | partition: 63.7% after scan swap.            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R10 | An RVT-first choice gave about 387 ps of port  | medium   | LVT is named first, RVT is swapped in on | check-clock-tree on the first routed         |
|     | tree insertion against 380 ps, cost 36 ps in   |          | paths with slack, SLVT is kept to 35%    | databases: port tree insertion 225.9 ps and  |
|     | every flop stage, and left the NLMS loop       |          | for the estimator loop and detector      | skew 40.1 ps at SS. check-layout: SLVT 6.9%  |
|     | unable to close in four stages.                |          | multipliers, and an iteration interval   | (partition) and 9.9% (top). Run 11: routed   |
|     |                                                |          | of five is the stated fallback.          | partition setup slack +15.8, +63.4 and       |
|     |                                                |          |                                          | +140.2 ps in the three modes. Run 12: placed |
|     |                                                |          |                                          | setup slack met in every mode at both        |
|     |                                                |          |                                          | levels. check-flat-timing passes in every    |
|     |                                                |          |                                          | mode and corner in the sign-off run of       |
|     |                                                |          |                                          | release 1.2 (run 36).                        |
|     |                                                |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| R11 | The buffers alone put 3.9 W/mm2 into the       | medium   | The limit is shared as 0.5% in the       | Passed in the sign-off run of release 1.4    |
|     | buffer band, where the drop scales to about    |          | partition and 2.5% at the top, and bumps | (run 48): the top drops 1.61% VDD and 1.90%  |
|     | 3.2% against a top share of 2.0%, while the    |          | are modelled as pads on the M9 straps at | VSS with each partition's own power, and the |
|     | partition needs about 0.2% of its 1.0%.        |          | 40 um or less.                           | partition 0.30% and 0.27%, fed at its supply |
|     |                                                |          |                                          | pins, the pieces under the top's M8          |
|     |                                                |          |                                          | crossings every 10 um, with a last VSS bump  |
|     |                                                |          |                                          | column.                                      |
|     |                                                |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| S1  | CORR_LEN = 16 and the burst arrives 12 samples | high     | The peak is searched over every window   | Met by the step detection (Burst detection   |
|     | before the start. The delay line still holds   |          | index with the samples from before the   | by power step, below). Partition bench run   |
|     | the earlier samples, so a full peak is found   |          | window in the delay line, and the flag   | early (test=early, seed=6) passes unchanged  |
|     | at index 19 and the flag is set. The estimator |          | is set only when the peak passes the     | with every other run in the release run (run |
|     | reads indices -12 to -1 from addresses 116 to  |          | threshold and lies at index              | 24), and the partition signs off. Model      |
|     | 127, which hold later burst data, and sends a  |          | 2 CORR_LEN - 1 or later. The true peak   | --edges at L = 6: 0 of 880 early windows     |
|     | wrong estimate marked detected. Starting the   |          | of an early preamble then wins over its  | flagged. Partition unit cases early_preamble |
|     | candidates at index 2 CORR_LEN - 1 alone left  |          | side peak. Early bursts flagged at       | and early_preamble_6.                        |
|     | the side peak about CORR_LEN samples later,    |          | L = 16 fell from 2031 to 204 of 2480,    |                                              |
|     | which passed the threshold.                    |          | all but 4 of them at +-0.95 of the       |                                              |
|     |                                                |          | offset range or with the whole preamble  |                                              |
|     |                                                |          | before the window, where payload is the  |                                              |
|     |                                                |          | largest metric. At L = 6 the payload is  |                                              |
|     |                                                |          | the largest metric in most windows, and  |                                              |
|     |                                                |          | 855 of 880 stay flagged (open). The      |                                              |
|     |                                                |          | start must lie from 1 to                 |                                              |
|     |                                                |          | 129 - 2 CORR_LEN samples before the      |                                              |
|     |                                                |          | preamble.                                |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| S2  | The MAC sends eight entries for port 0, 100 us | high     | sched_ready is low while the holding     | Top bench run schedule: seven entries for    |
|     | apart, and then one for port 1 that opens in   |          | stage keeps an entry for a port without  | port 1 fill its path, the entry for port 2   |
|     | 20 us. Port 0 holds six, so either two entries |          | room, and the MAC sends entries in order | waits behind them, and the stream must stall |
|     | are lost without a count or the port 1 entry   |          | of opening time across all ports.        | at least 100 cycles with no window lost.     |
|     | waits behind them and arrives late.            |          |                                          | tests/top_unit_tb.sv: head of line.          |
|     |                                                |          |                                          | Partition bench run schedule: six entries    |
|     |                                                |          |                                          | against five places.                         |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| S3  | Write a threshold once, so that cfg_load is 1, | medium   | A ring_alive level reaches every         | Top bench run schedule: one write on port 2  |
|     | then pulse rst_ring_n alone. The partition     |          | configuration receiver. cfg_load is      | and two on port 3 before a ring reset alone, |
|     | sees an event and loads the default, but after |          | ignored while it is low, and cfg_data is | then a port reset, with the following        |
|     | two writes it keeps the old value while the    |          | loaded once when it rises.               | windows compared with the model at the       |
|     | register reads the default. The ports can end  |          |                                          | default threshold. Partition bench run       |
|     | with different thresholds.                     |          |                                          | config: ring_alive low and rising.           |
|     |                                                |          |                                          | tests/crossings_unit_tb.sv: ring reset after |
|     |                                                |          |                                          | an odd and an even number of writes.         |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| S4  | After rst_core_n alone, sched_ready rose while | high     | After a core reset sched_ready stays low | Top bench run transfer: after each core      |
|     | win_alive was still low for two or more        |          | until every port has win_alive high or   | reset the entries of the next four windows   |
|     | cycles, so an entry sent in the first cycle    |          | its own reset asserted.                  | wait in the stream from the first cycle, and |
|     | was accepted and discarded.                    |          |                                          | none may be discarded. tests/top_unit_tb.sv: |
|     |                                                |          |                                          | sched_ready low in reset and until every     |
|     |                                                |          |                                          | port is alive.                               |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| S5  | Four overdue entries dropped in consecutive    | medium   | Each source keeps a pending count for    | Partition bench run schedule: 300 late drops |
|     | clk_pf cycles toggle one stat_event bit four   |          | each kind and sends toggles at least 32  | back to back against the pending limit of    |
|     | times in 2.8 ns, and the 100 MHz ring node     |          | source cycles apart.                     | 255. Top bench run schedule: four late       |
|     | sees no change.                                |          |                                          | entries dropped back to back, three drops    |
|     |                                                |          |                                          | without credit, router discards, and 400     |
|     |                                                |          |                                          | late entries for every port, counted over    |
|     |                                                |          |                                          | the ring. tests/crossings_unit_tb.sv: event  |
|     |                                                |          |                                          | bursts on every bit and saturation at 255.   |
|     |                                                |          |                                          | tests/top_unit_tb.sv: five router discards   |
|     |                                                |          |                                          | in consecutive cycles.                       |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| S6  | With clk_pf passed, rst_port0_n falls 50 ps    | high     | Each source passes a latch-based clock   | tests/run_clock_mux.sh: reset asserted in    |
|     | after a rising edge, clears the enable at once |          | gate driven by its enable, so an         | the high and the low phase of each source,   |
|     | and closes the gate while clk_pf is high. The  |          | asynchronous clear takes effect only in  | BENCH PASS on RTL, on the synthesized and on |
|     | output pulse of about 50 ps reaches 20,000     |          | the low phase.                           | the routed partition netlist. A copy of the  |
|     | flops.                                         |          |                                          | mux with AND gates in place of the clock     |
|     |                                                |          |                                          | gates fails it. tests/crossings_unit_tb.sv:  |
|     |                                                |          |                                          | a port reset 50 ps into a clk_pf high phase. |
|     |                                                |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D1  | Raised as: the 46 um buffer band cannot hold   | low      | The layout of two rows of four is kept.  | flow/check_floorplan.py in CI: macro count,  |
|     | 32 macros of 33.25 x 46.8 um. The              |          | The floorplan sets the keep-out above    | orientation, grid and places inside the      |
|     | fakeram7_128x64 outline is 16.72 x 21.6 um,    |          | and below the field to 1.4 um or less,   | buffer band, and no cell within 1.08 um of a |
|     | and 33.25 x 46.8 um is the fakeram7_64x256     |          | or grows the band to 47.2 um.            | macro. It failed in run 07 on a copy with    |
|     | bank. Eight buffers in two rows of four take   |          |                                          | one buffer turned, and passed in run 12.     |
|     | 66.9 x 43.2 um, which fits, but leaves 1.4 um  |          |                                          |                                              |
|     | of keep-out north and south of the field,      |          |                                          |                                              |
|     | against the 2 um row halo that the stock flow  |          |                                          |                                              |
|     | sets.                                          |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D2  | The window FIFO write side sees the read       | medium   | The write side has no full check. The    | tests/crossings_unit_tb.sv, which runs       |
|     | pointer only after its own synchronizer delay. |          | occupancy bound of 6 words in 8 is       | clk_pf 1% faster than clk_core against the   |
|     | With clk_pf 1% fast and ch_valid always high,  |          | derived in the specification and         | overflow assertion of the window FIFO and    |
|     | its view of the occupancy reaches about 10     |          | excludes overflow.                       | checks the occupancy against the bound of 6  |
|     | words while the true occupancy stays at 6 or   |          |                                          | words (largest seen 5 in 9 runs). The bound  |
|     | less. A write side that held back on a full    |          |                                          | includes a cycle for a metastable first      |
|     | flag would drop words of a window.             |          |                                          | stage, which zero-delay simulation never     |
|     |                                                |          |                                          | takes, so a FIFO one synchronizer stage      |
|     |                                                |          |                                          | slower could still pass.                     |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D3  | The port budgets are shares of the period.     | high     | Every port delay counts from the mean    | The sign-off run of release 1.4 (run 48)     |
|     | bus_out with 55% output delay leaves 298 ps    |          | clock arrival at the boundary registers, | passes the sign-off command at both levels   |
|     | from the clock at the port, but a clk_core     |          | as the Mallard-BMA Port Budgets and      | with these budgets, and check-flat-timing    |
|     | tree that uses its 650 ps insertion with 120   |          | Constraints state, so the chip clock is  | passes with setup +3.6 ps. It counts the     |
|     | ps skew reaches the east register after at     |          | taken to arrive with the block's own     | channelizer inputs from the flat mean        |
|     | least 530 ps. The channelizer inputs, with a   |          | insertion. After release 1.3 the         | arrival at the partition registers and fails |
|     | minimum input delay of zero, need about 320 ps |          | channelizer inputs count from the        | where the top's launch lies more than 1% of  |
|     | of hold delay on 2,052 inputs.                 |          | partition's port registers at both       | the period away, as it did on the            |
|     |                                                |          | levels, and ordinary hold repair closes  | constraints of release 1.3 (run 44).         |
|     |                                                |          | them.                                    |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D4  | Port 1 keeps its clock but its channelizer     | medium   | None in hardware, because the block      | In part. Top bench run schedule holds port 0 |
|     | stops sending valid samples. Its counter       |          | cannot tell a quiet port from an idle    | in reset while its entries are discarded and |
|     | stops, its head entry never opens or turns     |          | one. The integration notes require that  | counted and port 2 goes on. A stream that    |
|     | late, its six places fill, and the next entry  |          | a port whose stream or clock stops is    | stops before the reset is not run.           |
|     | for port 1 stalls the schedule for every port. |          | held in reset, so that the router        |                                              |
|     |                                                |          | discards its entries.                    |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D5  | The banks swap at a round end only if the      | high     | After a core reset the other bank counts | Every top bench run: the first estimate      |
|     | streamer has sent all 64 words of the other    |          | as sent, so round 1 follows round 0      | burst must leave one round after the core    |
|     | bank. After a core reset the other bank was    |          | without a gap.                           | release and each later burst exactly 16,384  |
|     | never filled, so a streamer that starts with   |          |                                          | cycles after the one before. Run workload    |
|     | its sent flag clear holds round 1 for ever and |          |                                          | covers three rounds, and run credit holds    |
|     | est_valid never rises.                         |          |                                          | est_ready over a round end.                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D6  | stat_event[0] is 1 after an odd number of      | medium   | The ring node treats partition p as in   | Top bench runs resets and transfer: each     |
|     | windows and rst_core_n pulses. The partition   |          | reset from the assertion of rst_portp_n  | reset alone and all together in mid-traffic, |
|     | clears stat_event at its next port clock edge, |          | or rst_core_n until win_alive[p] is high | counters read over the ring and compared.    |
|     | while win_alive falls at the next clk_core     |          | again.                                   | tests/top_unit_tb.sv: an odd count on port 3 |
|     | edge, which can come later, and a clk_ring     |          |                                          | and a toggle while port 3 is in reset, which |
|     | edge between the two counts a window that      |          |                                          | must not count.                              |
|     | never happened. After a port reset the port    |          |                                          |                                              |
|     | clock starts only at the release, so           |          |                                          |                                              |
|     | stat_event clears after the raw reset has      |          |                                          |                                              |
|     | gone, and a view taken from the reset pins     |          |                                          |                                              |
|     | alone counts the change.                       |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D7  | With the latch-based gates of S6, a source     | medium   | A source that has not run since power-up | tests/run_clock_mux.sh on RTL, start from    |
|     | that stands still high from power-up never     |          | must rest low. The integration notes     | all ones with clk_scan resting low, BENCH    |
|     | opens its latch, so a latch that powers up set |          | state the rule, and the clock-mux        | PASS. A source resting high at power-up is   |
|     | holds the mux output high and no other source  |          | testbench starts from all ones with      | not run, because the rule excludes it.       |
|     | is passed, whatever the port reset does.       |          | clk_scan resting low.                    |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D8  | With payload after the preamble, the payload   | medium   | Open. The specification states the       | Model offset sweep (Offset range section of  |
|     | adds its own correlation. In the model sweep   |          | measured limit of about half the range   | the Partition chapter). Top bench run credit |
|     | of 80 bursts for each offset at CORR_LEN = 16, |          | at CORR_LEN = 16.                        | places offsets up to +-0.95 of the range,    |
|     | the true peak lost to another sample in 4      |          |                                          | but the benches compare with the model,      |
|     | bursts at +0.5 of the range and in 28 and 24   |          |                                          | which has the same weakness, so no case      |
|     | bursts at +0.95 and -0.95, so the coarse       |          |                                          | shows the miss. No known-miss case is        |
|     | timing fails in about a third of bursts near   |          |                                          | listed.                                      |
|     | the edge of the specified range.               |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D9  | The plan counted 20,200 flops in the           | high     | The outline and the die are derived from | Runs 01 and 02 (bma_port synthesis area at   |
|     | partition. The correlators also keep the Q and |          | the first synthesis area after the swap  | each CORR_LEN) and run 10 (CORR_LEN = 16     |
|     | power histories and two pipeline stages in     |          | to scan flops, as the specification      | does not place in the outline).              |
|     | every multiplier, so the design holds about    |          | states, and CORR_LEN is chosen by the    | flow/check_floorplan.py in CI checks         |
|     | 36,000 registers at CORR_LEN = 16, 13,100 um2  |          | cell-count rule.                         | utilization after scan swap.                 |
|     | as scan flops, against 13,500 um2 of cells     |          |                                          |                                              |
|     | that the 110 x 198 um outline holds at 62%.    |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D10 | At CORR_LEN = 6, the value that the cell count | high     | Open. CORR_LEN = 6 is the value nearest  | Met in part by the step detection. Model     |
|     | sets, the largest M/E of noise alone (2.676)   |          | the planned 68,000 cells (runs 01 and    | --edges at L = 6 and noise 2: 0 of 160       |
|     | and of payload alone (2.231) lies above the    |          | 02), and the outline is sized for it     | noise-only and 0 of 160 payload-only windows |
|     | largest true peak (1.714), so no threshold     |          | (D9). The specification states the       | flagged, every inside burst flagged at its   |
|     | tells a preamble from an empty window. At the  |          | figures as a known limit of sizing       | true end. In noise of deviation 10, 3.2% of  |
|     | default threshold 141 of 160 noise-only and    |          | CORR_LEN for cell count.                 | flagged bursts carry a wrong index (V2).     |
|     | 150 of 160 payload-only windows are flagged,   |          |                                          |                                              |
|     | only 1,243 of 9,360 bursts inside the window   |          |                                          |                                              |
|     | are flagged at their true peak, and 13 of 80   |          |                                          |                                              |
|     | bursts at +-0.95 of the offset range reach the |          |                                          |                                              |
|     | threshold.                                     |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D11 | A ring write of 0x08 whose load reached the    | high     | The estimator takes both settings in the | tests/config_slot_tb.sv: four changes inside |
|     | core copy inside the training of a served slot |          | first cycle of each slot, so a load      | training (mu0, lambda_shift, a 40 ns ring    |
|     | gave an estimate word that no single mu0       |          | takes effect from the next slot. The     | reset), every word against the model at its  |
|     | gives, because one training step reads mu0 and |          | ring reset clears the toggles one        | slot's setting.                              |
|     | lambda_shift over several cycles. The ring     |          | clk_ring cycle after ring_alive falls,   | tests/config_ring_reset_tb.sv: ring_alive    |
|     | reset also changed each load toggle with       |          | and a load waiting for a trailer is      | one receiver cycle after the toggle at four  |
|     | ring_alive, so a receiver that saw the toggle  |          | dropped when ring_alive falls.           | ports and the core copy, with and without a  |
|     | first loaded the defaults at the start of the  |          |                                          | waiting load. Both failed before the fix.    |
|     | reset.                                         |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D12 | A threshold write that waited for a trailer,   | high     | The ring node keeps cfg_data and its     | tests/config_trailer_reset_tb.sv: the        |
|     | with a ring reset whose first clk_ring edge    |          | copies of mu0 and lambda_shift in ring   | reset's first edge swept from 6 port cycles  |
|     | fell two port cycles before the trailer,       |          | reset until ring_alive has been low for  | before the trailer to 8 after it at four     |
|     | loaded the defaults, which then held through   |          | a clk_ring cycle, as it does for the     | ports and the core copy, 2,250 points.       |
|     | the reset. The node put the defaults on        |          | load toggles.                            | tests/config_trailer_partition_tb.sv: a      |
|     | cfg_data and dropped ring_alive at one edge,   |          |                                          | second window at CORR_LEN 18 flags nothing   |
|     | and the partition saw cfg_data at once but     |          |                                          | while the ring is in reset, 240 points. Both |
|     | ring_alive through its synchronizer.           |          |                                          | failed before the fix.                       |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| D13 | A second floor write while a load waited for a | high     | Each receiver synchronizes cfg_data bit  | tests/config_data_skew_tb.sv: the first      |
|     | trailer, or one that met the load after a port |          | by bit and keeps a settled word, taken   | changed bit swept in sixths of a cycle from  |
|     | reset, was taken with some bits old and some   |          | only when four successive samples agree. | ten cycles before a waiting load's trailer   |
|     | new (floor 0x40 to 0x80 read as 0x00), and a   |          | Every load takes that word.              | and the load after a reset to one after, at  |
|     | window opened before the write's own cfg_load  |          |                                          | four ports and the core copy, 5,360 points.  |
|     | change ran with it and flagged nothing. Both   |          |                                          | tests/config_data_skew_partition_tb.sv: a    |
|     | loads read the live cfg_data at an edge that   |          |                                          | window at CORR_LEN 18 flags all 16           |
|     | no cfg_load change bounds, and the core copy   |          |                                          | subcarriers, 38 points at each rate. Both    |
|     | did the same after a core reset.               |          |                                          | failed before the fix.                       |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+

Burst detection by power step
=============================

The detector now locates each burst as a step in sample power over a floor
register and uses the metric only inside a span of three indices at the
predicted preamble end (Specification, Detection). This replaces the peak
search of S1 and D10. The rule was reviewed twice against the specification
and the reference model at CORR_LEN = 6. Cases L1 to L5 come from the first
review, and V1 to V10 from the second, which also placed the leading half
sample of the first symbol's pulse in front of every burst. Each finding is
given in the following table with its fix and the tests that cover it. The
unit cases run the RTL against the model, so they pass wherever the RTL
follows the rule, including where the rule itself misses. The partition
bench runs ``faults`` and ``loads`` and the top bench run ``detection`` check
the rule at the ports, against the model and against the outcome that the
specification gives each subcarrier.

+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| ID  | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                                   |
+=====+================================================+==========+==========================================+==============================================+
| L1  | At +-0.95 of the offset range M/E at the true  | high     | The step rejects empty windows, so the   | Model --detection at L = 6: smallest ratio   |
|     | end is 0.654 to 0.799, under the former        |          | threshold only confirms the burst. Its   | 0.653, none of 2,320 bursts under 0.5        |
|     | default of 0.75, and 796 of 3,744 such bursts  |          | default is floor(4L/3) in 4.4 (0.5 at L  | (pass). Unit cases offset_range_6 and        |
|     | were flagged.                                  |          | = 6), set from the ratio measured at the | step_edges_6 pass on the RTL. Bench runs not |
|     |                                                |          | true end.                                | run yet.                                     |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| L2  | A first preamble sample at 129 - 2L predicts   | high     | A step is taken only at index 1 to 126 - | Model --faults at 126 - 2L (flagged at the   |
|     | an end at 128, although the last symbol-       |          | 2L, and the margin is stated once        | end), 127 - 2L to 129 - 2L (at the end or    |
|     | centred sample, 127, lies in the window.       |          | (Specification, Window margin).          | not flagged) and 130 - 2L (not flagged), at  |
|     |                                                |          |                                          | L = 6 and 16 (pass). Unit case step_edges_6  |
|     |                                                |          |                                          | passes.                                      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| L3  | With a guard of one sample an odd payload      | high     | A guard of two samples under the floor,  | Model --faults one-sample dip (pass) and     |
|     | sample of zero power formed a step: 115 of 160 |          | and a gap between bursts of one symbol   | edges payload-only windows, 0 of 160 at L =  |
|     | payload-only windows and 608 of 880 early      |          | of silence.                              | 6 and 16. Unit case payload_dip_6 passes.    |
|     | bursts were flagged.                           |          |                                          |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| L4  | The first crossing alone places a weak burst   | high     | A step counts only when the L - 1        | In part. Model --faults: twice the floor     |
|     | one symbol late, and one noise sample over the |          | symbol-spaced samples after it stay over | flagged at the end (pass), 1,089 in noise 6  |
|     | floor became the step in 75 of 624 bursts.     |          | the floor, every index is tested again,  | flagged late at L = 6 and lost at L = 16     |
|     |                                                |          | and the floor's bounds are stated.       | (listed misses). A noisy guard is V2. Unit   |
|     |                                                |          |                                          | cases weak_burst_6, weak_noisy_6 and         |
|     |                                                |          |                                          | guard_noise_6 pass, since the RTL equals the |
|     |                                                |          |                                          | model.                                       |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| L5  | A window at count 0 read an unreset delay line | medium   | The floor flags reset to over the floor, | Unit cases start_at_zero_6 and               |
|     | before it, which gave an unknown flag in four- |          | so no guard is read before count 0, the  | reset_to_zero_6 pass in Verilator from       |
|     | state simulation.                              |          | metric is held at 0 until count 2L - 2,  | random register values and in the four-state |
|     |                                                |          | and the floor resets to 0x40.            | simulator from unknown values, at full rate. |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V1  | The first symbol's pulse puts half of that     | high     | The model's pulse includes that sample.  | Model --edges at a = 40 and noise 2: every   |
|     | symbol on the sample before the first preamble |          | The guard is taken at s - 3 and s - 2,   | inside burst flagged at its true end at L =  |
|     | sample, over the floor at a = 40, so the guard |          | and a step is not taken while a span is  | 6 (9,120) and L = 16 (7,520) (pass). Model   |
|     | at s - 2 and s - 1 failed and every inside     |          | open.                                    | --faults fails with the old guard on the     |
|     | burst at L = 16 was lost.                      |          |                                          | first preamble sample at 1.                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V2  | One noise sample over the floor two or three   | high     | Open. A span widened to e + 3 put 25% of | Not met. Model --faults lists it at L = 16   |
|     | samples before the first preamble sample       |          | the bursts at +-0.95 one symbol late at  | (2 before) and L = 6 (3 before). Model       |
|     | confirms a step one symbol early, and the flag |          | L = 6, and was not kept.                 | --edges at noise 10: 13.0% of flagged inside |
|     | is set at a wrong index.                       |          |                                          | bursts at a wrong index with the floor at    |
|     |                                                |          |                                          | 0x40, 3.2% at 0x80. Unit case guard_noise_6  |
|     |                                                |          |                                          | passes (RTL equals model). In the bench's    |
|     |                                                |          |                                          | guard dataset 7 of 8 such bursts are flagged |
|     |                                                |          |                                          | two samples early (checked against the model |
|     |                                                |          |                                          | only).                                       |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V3  | Preambles cut by the window end at 130 - 2L    | high     | Steps are taken only up to 126 - 2L, so  | Model --faults with a sample over the floor  |
|     | and 131 - 2L were flagged through a step found |          | every span belongs to a preamble that    | at 129 - 2L (pass). Model --edges: 0 of 800  |
|     | one to three samples early.                    |          | ends in the window.                      | and 0 of 2,400 cut at noise 2, 5 of 800 at   |
|     |                                                |          |                                          | noise 10 with the floor at 0x40 (not met     |
|     |                                                |          |                                          | there).                                      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V4  | The text left the warm-up of E open, so E      | medium   | The running sums reset to 0 and P(n -    | Unit cases start_at_zero_6 and               |
|     | could carry a stale offset from before a       |          | 2L) is forced to 0 until count 2L, as    | reset_to_zero_6 (windows at count 0, the     |
|     | reset.                                         |          | the RTL does.                            | second after a port reset in mid-traffic)    |
|     |                                                |          |                                          | pass in Verilator and in the four-state      |
|     |                                                |          |                                          | simulator.                                   |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V5  | A reset that ends in a burst, with a window at | low      | Samples before count 0 count as over the | Unit case reset_to_zero_6 passes with no     |
|     | count 0, let the payload form a step and       |          | floor. Bursts at index 1 and 2 of such a | flag. Model --faults at count 0 (pass).      |
|     | flagged it.                                    |          | window are given up.                     |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V6  | At L = 6 noise alone reaches the threshold at  | medium   | The floor's lower bound is stated as a   | Model --edges noise-only windows, 0 of 160   |
|     | about 90% of indices, so the floor is the only |          | requirement on the setting.              | at the design point. No case at a floor      |
|     | guard against flags in empty windows.          |          |                                          | under the bound was added.                   |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V7  | A floor or threshold write during a window     | medium   | A load waits while a window is open or   | tests/crossings_unit_tb.sv: a load during a  |
|     | left the trailer dependent on the crossing     |          | its trailer pending.                     | window is held and taken when it ends (fails |
|     | time.                                          |          |                                          | with the hold removed). Partition bench run  |
|     |                                                |          |                                          | loads (writes at eight points of a window or |
|     |                                                |          |                                          | its pending trailer) and top bench run       |
|     |                                                |          |                                          | detection pass.                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V8  | The useful range of the threshold was not      | low      | The register table states that T of 8L + | No case at T = 0, 0x30 or 0x31 was added.    |
|     | stated.                                        |          | 1 or more flags nothing and T = 0 passes |                                              |
|     |                                                |          | every span with E > 0.                   |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V9  | The stated separation of 2L + 1 between        | low      | Corrected to 2L - 1, which still keeps   | No test beyond the existing cases.           |
|     | confirmed steps is wrong.                      |          | spans apart.                             |                                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+
| V10 | The alignment of the span under gaps in the    | low      | Stated: the detector stages advance      | Every unit case runs with random valid gaps. |
|     | valid stream was not stated.                   |          | every cycle with their own tags.         | No gap is placed at a span opening on        |
|     |                                                |          |                                          | purpose.                                     |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------------------+

The estimator's step and forgetting registers (0x08 and 0x09) lie outside the
detection rule but were left at their defaults by every bench run. The top
bench run ``settings`` now writes three pairs of them through the ring (0x00
and 0, 0xFF and 7, 0x80 and 4) and compares the 64 fresh estimate words of
four windows with the model at their own setting. It passed in sign-off's
bench check of bma_top (seven runs, 31.8 s of simulation, 6.0 s of it in this
run) and in the four-state simulator, and failed on three bad case files, as
the Mallard-BMA Testbenches (Runs and Limits) record. With it, sign-off's
coverage check of bma_top reaches 1,519 of 1,525 lines and 772 of 779
branches, against 1,511 and 768 for the same RTL without it in the sign-off
report of the release build. The two mutants of the core copy of these
registers that survive the sign-off draw also survive this run. Since case
D11, the unit testbench ``tests/config_ring_reset_tb.sv`` catches the one
that holds ``alive_seen`` at 0, while the one that inverts ``core_written``
changes no output in simulation without wire delays (run 53).

For V2 the bench's guard dataset was measured again from the model at the
default threshold, and the partition bench run ``faults``, which compares
every trailer with the model bit for bit, passed on the RTL. The 8 bursts with
a sample over the floor one or four samples before them are flagged at the
true end. Of the 8 with that sample two or three samples before them, 7 are
flagged two samples early and one is not flagged. No bench run holds V2 as an
expected failure, because sign-off needs every run to pass without a mutant.

Cases that held
===============

The following figures were recomputed and found sound: the three-cycle bus
crossing with a hop of about 240 um at about 40 ps of M6 wire, the SRAM read
path with about 75 ps to spare, 2.4 M5 tracks for each north-edge partition
pin, 1,024 of the about 3,090 M6 tracks over the partition row for the bus,
the slot budget (estimate written by cycle 206, and within 300 cycles with 30
cycles of fill), a mux switch from clk_pf to clk_ph in about 5.4 ns against
7.5 ns, partition timing views written with all three port clocks running
serving the three modes of the top, and each level fitting the sign-off
machine.
