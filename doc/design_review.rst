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
S6, and cases D1 to D9 were found while the specification was written. Each
finding is given in the following table with its fix and the test or run that
covers it. Where that test does not exist yet, the entry is marked planned.

+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID  | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                     |
+=====+================================================+==========+==========================================+================================+
| R1  | Buffer p was released at the end of the slots  | high     | Four buffer states (free, filling, held, | planned: top bench run with    |
|     | of port p whether or not it had been taken. A  |          | taken). Only a taken buffer is released  | windows completing in every    |
|     | window opening at cycle 1,000 of a round was   |          | and only then is a new credit granted.   | phase of a round, asserting    |
|     | released unread at cycle 4,096, and one still  |          | Service within 20,480 cycles of the      | that no buffer is read and     |
|     | filling then got its credit back, so the next  |          | trailer is specified.                    | written in one cycle           |
|     | window wrote buffer 0 while the estimator read |          |                                          |                                |
|     | it.                                            |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2  | A correlation coherent over both identical     | medium   | Each half is correlated separately and   | model offset sweep and the     |
|     | halves reaches 2 cos(phi/2) times one half. At |          | the squared magnitudes are summed, so    | partition unit testbench case  |
|     | 35 MHz and CORR_LEN = 16 the true peak was     |          | the true peak is twice the side peak     | offset_range at 0, 50% and 95% |
|     | 0.64 times the side peak, and the index landed |          | over an offset below fs/(2 CORR_LEN).    | of the range, both signs. The  |
|     | 16 samples off.                                |          | That range is specified.                 | sweep leaves a weakness,       |
|     |                                                |          |                                          | listed as D8                   |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3  | The credit return was a 709 ps pulse, which    | medium   | The credit is a toggle (win_grant),      | planned: partition bench run   |
|     | holds no clk_ph rising edge in 25% of cases.   |          | synchronized and edge-detected in the    | in func_reduced with many      |
|     | One lost return stopped the port for good.     |          | port domain.                             | windows per port, counting     |
|     |                                                |          |                                          | every grant                    |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4  | Pulsing rst_port1_n at cycle 5,000, inside the | high     | The top owns the buffer state. A         | planned: top bench run         |
|     | slots of port 1, set buffer 1 free and         |          | partition reset drops only a filling     | resetting each port in each    |
|     | restored the credit. The next window wrote     |          | window, held and taken buffers keep      | buffer state                   |
|     | buffer 10 while slot 21 read it.               |          | their state, and the partition leaves    |                                |
|     |                                                |          | reset with no credit.                    |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5  | The core reset did not reach the capture       | high     | Core and port resets are bridged into    | planned: top bench run with a  |
|     | controller. A 20-cycle core reset from word 60 |          | both partition domains, the capture      | core reset in each cycle of a  |
|     | let words 83 to 127 be stored as samples 0 to  |          | controller abandons an open window, and  | window transfer                |
|     | 44 and served as fresh.                        |          | win_first marks sample 0 so that the     |                                |
|     |                                                |          | writer discards words until a window     |                                |
|     |                                                |          | starts.                                  |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6  | A port reset that reached one side of the      | high     | A partition reset clears both FIFO       | planned: top bench runs with   |
|     | schedule FIFO replayed five old entries.       |          | sides, the router discards and counts    | late, early and back-to-back   |
|     | Holding ready low for a port in reset stalled  |          | entries for a port in reset, and an      | entries, entries for a port in |
|     | the other ports for 8.6 rounds. The rule 'more |          | entry is late when (count - start) mod   | reset, and a counter wrap      |
|     | than 2^31 behind' dropped an entry 4,000       |          | 2^32 lies from 1 to 2^31 - 1.            |                                |
|     | samples ahead and kept one 100 samples behind  |          |                                          |                                |
|     | for 3 s.                                       |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7  | Started from all ones with clk_scan idle, the  | high     | The enable stages are non-scan flops     | tests/run_clock_mux.sh: six    |
|     | scan enable never cleared and clk_pf was never |          | cleared asynchronously by the port       | ordered pairs, old source      |
|     | passed. A scan_mode change 100 ps into a       |          | reset, the old source runs four of its   | stopped after four cycles,     |
|     | clk_core high phase gave a 100 ps pulse from a |          | cycles after a select change, and        | start from all ones and at     |
|     | static mux.                                    |          | scan_mode changes only while every reset | random, BENCH PASS on RTL and  |
|     |                                                |          | is asserted.                             | on the mux cells of the        |
|     |                                                |          |                                          | synthesized partition netlist, |
|     |                                                |          |                                          | in Verilator and the           |
|     |                                                |          |                                          | simulator. planned: the routed |
|     |                                                |          |                                          | netlist                        |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8  | After a port reset the configuration depended  | medium   | Receivers take their last-seen value     | planned: top bench runs with   |
|     | on whether the number of ring writes was odd   |          | from the synchronized level on leaving   | each reset alone and a ring    |
|     | or even, and resetting a stat_event sender     |          | reset, the configuration is loaded once  | write before and after it      |
|     | counted an event that never happened.          |          | after every partition reset, and event   |                                |
|     |                                                |          | receivers ignore a sender in reset.      |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9  | At CORR_LEN = 16 the partition needs about     | high     | The outline is 110 x 198 um and the die  | planned: first synthesis cell  |
|     | 11,950 um2 before growth, which is 72% of the  |          | 498 x 320 um, set from the first         | count and the placement        |
|     | first outline of 96 x 173 um.                  |          | synthesis area and checked in CI.        | utilization check              |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10 | An RVT-first choice gave about 387 ps of port  | medium   | LVT is named first, RVT is swapped in on | planned: placed slow-corner    |
|     | tree insertion against 380 ps, cost 36 ps in   |          | paths with slack, SLVT is kept to 35%    | timing in every mode and the   |
|     | every flop stage, and left the NLMS loop       |          | for the estimator loop and detector      | Vt-share script                |
|     | unable to close in four stages.                |          | multipliers, and an iteration interval   |                                |
|     |                                                |          | of five is the stated fallback.          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| R11 | The buffers alone put 3.9 W/mm2 into the       | medium   | The limit is shared as 0.5% in the       | planned: sign-off IR-drop      |
|     | buffer band, where the drop scales to about    |          | partition and 2.5% at the top, and bumps | check at both levels with the  |
|     | 3.2% against a top share of 2.0%, while the    |          | are modelled as pads on the M9 straps at | modelled sources               |
|     | partition needs about 0.2% of its 1.0%.        |          | 40 um or less.                           |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| S1  | CORR_LEN = 16 and the burst arrives 12 samples | high     | The peak is searched over every window   | model edge figures (python3    |
|     | before the start. The delay line still holds   |          | index with the samples from before the   | model/partition.py --edges) at |
|     | the earlier samples, so a full peak is found   |          | window in the delay line, and the flag   | L = 6 and 16, partition unit   |
|     | at index 19 and the flag is set. The estimator |          | is set only when the peak passes the     | testbench, case early_preamble |
|     | reads indices -12 to -1 from addresses 116 to  |          | threshold and lies at index              | (preambles from 30 samples     |
|     | 127, which hold later burst data, and sends a  |          | 2 CORR_LEN - 1 or later. The true peak   | before the window to index     |
|     | wrong estimate marked detected. Starting the   |          | of an early preamble then wins over its  | 98), top bench test early      |
|     | candidates at index 2 CORR_LEN - 1 alone left  |          | side peak. Early bursts flagged at L =   |                                |
|     | the side peak about CORR_LEN samples later,    |          | 16 fell from 2031 to 204 of 2480, all    |                                |
|     | which passed the threshold.                    |          | but 4 of them at +-0.95 of the offset    |                                |
|     |                                                |          | range or with the whole preamble before  |                                |
|     |                                                |          | the window, where payload is the largest |                                |
|     |                                                |          | metric. At L = 6 the payload is the      |                                |
|     |                                                |          | largest metric in most windows, and 855  |                                |
|     |                                                |          | of 880 stay flagged (open). The start    |                                |
|     |                                                |          | must lie from 1 to 129 - 2 CORR_LEN      |                                |
|     |                                                |          | samples before the preamble.             |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| S2  | The MAC sends eight entries for port 0, 100 us | high     | sched_ready is low while the holding     | planned: top bench run filling |
|     | apart, and then one for port 1 that opens in   |          | stage keeps an entry for a port without  | one port and checking that no  |
|     | 20 us. Port 0 holds six, so either two entries |          | room, and the MAC sends entries in order | entry is lost and the stream   |
|     | are lost without a count or the port 1 entry   |          | of opening time across all ports.        | stalls                         |
|     | waits behind them and arrives late.            |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| S3  | Write a threshold once, so that cfg_load is 1, | medium   | A ring_alive level reaches every         | planned: top bench runs with   |
|     | then pulse rst_ring_n alone. The partition     |          | configuration receiver. cfg_load is      | one and with two writes before |
|     | sees an event and loads the default, but after |          | ignored while it is low, and cfg_data is | a ring reset, reading every    |
|     | two writes it keeps the old value while the    |          | loaded once when it rises.               | threshold back                 |
|     | register reads the default. The ports can end  |          |                                          |                                |
|     | with different thresholds.                     |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| S4  | After rst_core_n alone, sched_ready rose while | high     | After a core reset sched_ready stays low | planned: top bench run         |
|     | win_alive was still low for two or more        |          | until every port has win_alive high or   | offering an entry in the first |
|     | cycles, so an entry sent in the first cycle    |          | its own reset asserted.                  | cycle after the core reset     |
|     | was accepted and discarded.                    |          |                                          | ends                           |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| S5  | Four overdue entries dropped in consecutive    | medium   | Each source keeps a pending count for    | planned: partition and top     |
|     | clk_pf cycles toggle one stat_event bit four   |          | each kind and sends toggles at least 32  | bench runs dropping bursts of  |
|     | times in 2.8 ns, and the 100 MHz ring node     |          | source cycles apart.                     | entries and comparing the      |
|     | sees no change.                                |          |                                          | counters                       |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| S6  | With clk_pf passed, rst_port0_n falls 50 ps    | high     | Each source passes a latch-based clock   | tests/run_clock_mux.sh: reset  |
|     | after a rising edge, clears the enable at once |          | gate driven by its enable, so an         | asserted in the high and the   |
|     | and closes the gate while clk_pf is high. The  |          | asynchronous clear takes effect only in  | low phase of each source,      |
|     | output pulse of about 50 ps reaches 20,000     |          | the low phase.                           | BENCH PASS on RTL and on the   |
|     | flops.                                         |          |                                          | synthesized partition netlist. |
|     |                                                |          |                                          | A copy of the mux with AND     |
|     |                                                |          |                                          | gates in place of the clock    |
|     |                                                |          |                                          | gates fails it. planned: the   |
|     |                                                |          |                                          | routed netlist                 |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D1  | Raised as: the 46 um buffer band cannot hold   | low      | The layout of two rows of four is kept.  | planned: floorplan check of    |
|     | 32 macros of 33.25 x 46.8 um. The              |          | The floorplan sets the keep-out above    | macro legality, keep-outs and  |
|     | fakeram7_128x64 outline is 16.72 x 21.6 um,    |          | and below the field to 1.4 um or less,   | band heights                   |
|     | and 33.25 x 46.8 um is the fakeram7_64x256     |          | or grows the band to 47.2 um.            |                                |
|     | bank. Eight buffers in two rows of four take   |          |                                          |                                |
|     | 66.9 x 43.2 um, which fits, but leaves 1.4 um  |          |                                          |                                |
|     | of keep-out north and south of the field,      |          |                                          |                                |
|     | against the 2 um row halo that the stock flow  |          |                                          |                                |
|     | sets.                                          |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D2  | The window FIFO write side sees the read       | medium   | The write side has no full check. The    | tests/crossings_unit_tb.sv,    |
|     | pointer only after its own synchronizer delay. |          | occupancy bound of 6 words in 8 is       | which runs clk_pf 1% faster    |
|     | With clk_pf 1% fast and ch_valid always high,  |          | derived in the specification and         | than clk_core against the      |
|     | its view of the occupancy reaches about 10     |          | excludes overflow.                       | overflow assertion of the      |
|     | words while the true occupancy stays at 6 or   |          |                                          | window FIFO and checks the     |
|     | less. A write side that held back on a full    |          |                                          | occupancy. planned: its check  |
|     | flag would drop words of a window.             |          |                                          | tightened from 7 words to the  |
|     |                                                |          |                                          | bound of 6                     |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D3  | The port budgets are shares of the period.     | high     | Every port delay counts from the mean    | planned: sign-off port budget  |
|     | bus_out with 55% output delay leaves 298 ps    |          | clock arrival at the boundary registers, | and timing checks at both      |
|     | from the clock at the port, but a clk_core     |          | as the Mallard-BMA Port Budgets and      | corners in every mode          |
|     | tree that uses its 650 ps insertion with 120   |          | Constraints state, so the chip clock is  |                                |
|     | ps skew reaches the east register after at     |          | taken to arrive with the block's own     |                                |
|     | least 530 ps. The channelizer inputs, with a   |          | insertion.                               |                                |
|     | minimum input delay of zero, need about 320 ps |          |                                          |                                |
|     | of hold delay on 2,052 inputs.                 |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D4  | Port 1 keeps its clock but its channelizer     | medium   | None in hardware, because the block      | planned: top bench run with    |
|     | stops sending valid samples. Its counter       |          | cannot tell a quiet port from an idle    | ch1_valid held low, then       |
|     | stops, its head entry never opens or turns     |          | one. The integration notes require that  | rst_port1_n asserted, checking |
|     | late, its six places fill, and the next entry  |          | a port whose stream or clock stops is    | that the other ports go on     |
|     | for port 1 stalls the schedule for every port. |          | held in reset, so that the router        |                                |
|     |                                                |          | discards its entries.                    |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D5  | The banks swap at a round end only if the      | high     | After a core reset the other bank counts | planned: top bench run         |
|     | streamer has sent all 64 words of the other    |          | as sent, so round 1 follows round 0      | checking that round 1 starts   |
|     | bank. After a core reset the other bank was    |          | without a gap.                           | 16,384 cycles after round 0    |
|     | never filled, so a streamer that starts with   |          |                                          | and that the first 64 words    |
|     | its sent flag clear holds round 1 for ever and |          |                                          | leave                          |
|     | est_valid never rises.                         |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D6  | stat_event[0] is 1 after an odd number of      | medium   | The ring node treats partition p as in   | planned: top bench runs with   |
|     | windows and rst_core_n pulses. The partition   |          | reset from the assertion of rst_portp_n  | odd event counts and each      |
|     | clears stat_event at its next port clock edge, |          | or rst_core_n until win_alive[p] is high | reset alone, comparing the     |
|     | while win_alive falls at the next clk_core     |          | again.                                   | counters                       |
|     | edge, which can come later, and a clk_ring     |          |                                          |                                |
|     | edge between the two counts a window that      |          |                                          |                                |
|     | never happened. After a port reset the port    |          |                                          |                                |
|     | clock starts only at the release, so           |          |                                          |                                |
|     | stat_event clears after the raw reset has      |          |                                          |                                |
|     | gone, and a view taken from the reset pins     |          |                                          |                                |
|     | alone counts the change.                       |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D7  | With the latch-based gates of S6, a source     | medium   | A source that is not running must rest   | tests/run_clock_mux.sh on RTL, |
|     | that stands still high from power-up never     |          | low. The integration notes state the     | start from all ones with       |
|     | opens its latch, so a latch that powers up set |          | rule, and the clock-mux testbench starts | clk_scan resting low, BENCH    |
|     | holds the mux output high and no other source  |          | from all ones with clk_scan resting low. | PASS. A source resting high at |
|     | is passed, whatever the port reset does.       |          |                                          | power-up is not run, because   |
|     |                                                |          |                                          | the rule excludes it           |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D8  | With payload after the preamble, the payload   | medium   | Open. The specification states the       | model offset sweep (Offset     |
|     | adds its own correlation. In the model sweep   |          | measured limit of about half the range   | range section of the Partition |
|     | of 80 bursts for each offset at CORR_LEN = 16, |          | at CORR_LEN = 16.                        | chapter). planned: a bench     |
|     | the true peak lost to another sample in 4      |          |                                          | case near the edge of the      |
|     | bursts at +0.5 of the range and in 28 and 24   |          |                                          | range listed as a known miss   |
|     | bursts at +0.95 and -0.95, so the coarse       |          |                                          |                                |
|     | timing fails in about a third of bursts near   |          |                                          |                                |
|     | the edge of the specified range.               |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+
| D9  | The plan counted 20,200 flops in the           | high     | The outline and the die are derived from | planned: first synthesis area  |
|     | partition. The correlators also keep the Q and |          | the first synthesis area after the swap  | of bma_port and the placement  |
|     | power histories and two pipeline stages in     |          | to scan flops, as the specification      | utilization check              |
|     | every multiplier, so the design holds about    |          | states, and CORR_LEN is chosen by the    |                                |
|     | 36,000 registers at CORR_LEN = 16, 13,100 um2  |          | cell-count rule.                         |                                |
|     | as scan flops, against 13,500 um2 of cells     |          |                                          |                                |
|     | that the 110 x 198 um outline holds at 62%.    |          |                                          |                                |
+-----+------------------------------------------------+----------+------------------------------------------+--------------------------------+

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
