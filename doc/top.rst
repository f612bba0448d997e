.. ============================================================================
.. top.rst : top units of bma_top
.. ============================================================================

Top units
=========

The top level ``bma_top`` holds the four partitions and the logic that they
share. Window words arrive from each partition on ``win_*``, are staged next
to the partition and written into its eight burst buffers. The estimator
reads the buffers, and its results leave through two estimate banks on the
``est`` stream. Schedule entries enter through the router, and the ring node
carries configuration and statistics between clk_ring and the other domains.
The units and their instance names are listed in the following table.

=====================  ========================================  ==================
Unit                   Instance                                  Clock
=====================  ========================================  ==================
top_reset              ``u_reset``                               clk_core, clk_ring
window_writer          ``gen_port[p].u_writer``                  clk_core
burst_buffer           ``gen_port[p].gen_buffer[j].u_buffer``    clk_core
schedule_router        ``u_router``                              clk_core
estimator              ``u_estimator``                           clk_core
estimate_streamer      ``u_streamer``                            clk_core
estimate_bank          ``u_streamer.gen_bank[b].u_bank``         clk_core
ring_node              ``u_ring``                                clk_ring, clk_core
bus_pipeline           ``u_bus``                                 clk_core
=====================  ========================================  ==================

The top clk_core and clk_ring domains are rooted at the static muxes in
``u_reset``. Each domain has one reset synchronizer, and every control
register resets synchronously from its output. Data registers (staging, the
router copies, the estimate queue and the bus) have no reset.

Window writer
-------------

Each writer registers the ``win_*`` outputs of its partition in a staging
stage placed next to the partition. A staged word is written to the buffers
in the following cycle, so a window word reaches its buffer two clk_core
cycles after it leaves the partition. Word i of a window is written to
address i of buffers 8p to 8p+7, and buffer 8p+j takes bits ``64j+63`` to
``64j``. The trailer is not written to the buffers. Its bits 175 to 0 are kept
in a register that the estimator reads while the buffer is held or taken.

The buffer state moves as given in the Buffer ownership section. The writer
acts on the staged ``win_alive``, so the grant toggle leaves two clk_core
cycles after ``win_alive`` rises at the partition, and a fall of
``win_alive`` drops a filling window two cycles after it leaves the
partition. A word is written only while the state is filling and the staged
``win_alive`` is high, and only from the word marked first on. A word marked
first always restarts the window at address 0.

Schedule router
---------------

The router has one holding stage, kept as four copies, one above each
partition. An accepted entry is loaded only into the copy of its port, and at
most one copy is valid. The copy drives ``sched_data`` and ``sched_valid`` of
its partition straight from registers. The entry leaves at the first edge at
which the partition's ``sched_ready`` is high.

``sched_ready`` is registered. It is high in a cycle when the holding stage
will be empty at the next edge, so the router takes at most one entry in two
cycles for ports that are alive, and exactly one in two while the addressed
ports have room. After an entry that is discarded when it is accepted, the
next entry can be accepted in the following cycle. An entry whose port has
staged ``win_alive`` low is discarded when it is accepted, and an entry
already in the holding stage is discarded in the first cycle in which its port
is not alive and does not take it. Each discard is counted in register 0x1C.
A port can hold up to six entries: four in its schedule FIFO, one in its
capture controller and one in the holding stage.

After a core reset ``sched_ready`` stays low until, in one cycle, every port
has its staged ``win_alive`` high or its own reset asserted as seen in
clk_core. From then on it follows only the holding stage until the next core
reset.

Estimate streamer
-----------------

The estimator writes the words of a round into the write bank, and the
streamer sends the other bank. ``round_continue`` is high while the streamer
is idle, that is while every word of the bank it last took has been
transferred. The banks swap in the first cycle in which ``round_end`` has
been seen and the streamer is idle. That is the cycle of ``round_end`` itself
when the last bank was already sent, and otherwise the cycle in which
``round_continue`` rises. In both cases the next round starts in the cycle
after the swap.

Reads are issued only while the output register and a two-entry queue have
room for every word in flight, so ``est_ready`` does not reach the banks in
the same cycle. With ``est_ready`` held high the first word is valid three
cycles after the swap cycle and the 64 words leave in consecutive cycles.
``round_continue`` is then high again 67 cycles after the swap cycle, far
inside the 16,384 cycles of a round, so a round never waits while
``est_ready`` is high.

Ring node
---------

The ring node handles one frame per clk_ring cycle and passes every frame on
with one cycle of delay. The register map as built in the node is given in the
following table. The fields and formats are given in the Interface
Specification.

=========  ==================  ==========  ===============  ===================
Address    Register            Held in     Cleared by       Feeds
=========  ==================  ==========  ===============  ===================
0x00       identity            constant    none             ring reads
0x04+p     threshold p         clk_ring    ``rst_ring_n``   ``cfg_data[7:0]`` of p
0x08       step                clk_ring    ``rst_ring_n``   core copy of mu0
0x09       forgetting shift    clk_ring    ``rst_ring_n``   core copy of
                                                            lambda_shift
0x0C+p     floor p             clk_ring    ``rst_ring_n``   ``cfg_data[15:8]`` of p
0x10+p     captured p          clk_ring    ``rst_ring_n``   ring reads
0x14+p     no credit p         clk_ring    ``rst_ring_n``   ring reads
0x18+p     late p              clk_ring    ``rst_ring_n``   ring reads
0x1C       discarded           clk_ring    ``rst_ring_n``   ring reads
0x20       round length        clk_ring    ``rst_ring_n``   ring reads
0x21       latency             clk_ring    ``rst_ring_n``   ring reads
=========  ==================  ==========  ===============  ===================

The write takes effect at the clk_ring edge that ends the data frame. One
cycle later the node changes ``cfg_load[p]`` for a threshold, or the core
load toggle for registers 0x08 and 0x09. ``ring_alive`` is a register that
is low in ring reset and high from the first cycle after it. The ring reset
sets ``cfg_data``, the ring copies of mu0 and lambda_shift and the load
toggles to their reset values only once ``ring_alive`` has been low for a
clk_ring cycle. A receiver that still sees ``ring_alive`` high loads
``cfg_data`` on a toggle change, and a partition also when the trailer of a
window with a waiting load is written, so a reset value on its inputs would
be loaded before ``ring_alive`` rises. Both crossings are bounded to 1,350
ps, far less than the 10 ns between the two changes.

The threshold registers reset to the partition's own default, floor(4L/3) in
4.4 format (0x08 at L = 6). The top has no CORR_LEN parameter, because the
hardened partition is placed without overrides, so ``bma_top`` holds the
design value 6 as a local constant. It sets this reset value and the
estimator's CORR_LEN, and must be changed together with the default of
``bma_port``.

The core copy of mu0 and lambda_shift is loaded from the ring registers on
each change of the core load toggle while ``ring_alive`` is high, once when
``ring_alive`` rises, and once after each core reset. Both signals pass two
clk_core synchronizer stages, so a write reaches the core copy within three
clk_ring cycles and the estimator from its next slot. The values are taken
from a settled word, as in the partition, so a load after a core reset that
falls among the bits of a change takes the old or the new word, whole. After a core reset the
core copy holds the defaults given in the Estimator chapter until its first
load. While ``ring_alive`` is low it keeps its value, and it loads the
defaults when ``ring_alive`` rises.

Registers 0x20 and 0x21 are copied from the estimator's outputs by a
request and acknowledge handshake. The core side loads a holding register and
toggles a request. The ring side copies the holding register when it sees the
request change and toggles its acknowledge, and only then can the core side
load again. A change in the core is therefore read back within six clk_ring
cycles plus three clk_core cycles. While the core is in reset the ring side
keeps the last copy.

Event counting
--------------

Each of the 13 counters is fed by one toggle. The toggle passes a two-stage
synchronizer that is never cleared, and the counter adds one when the
synchronized level differs from its last-seen copy. The last-seen copy always
takes the level, so while the sender is in reset a change is absorbed and
not counted.

The sender state that the counters use is given in the following table.

================  ==================================  ===========================
Counters          Sender in reset when                Back out of reset
================  ==================================  ===========================
0x10 to 0x1B      ``rst_portp_n`` or ``rst_core_n``   one clk_ring cycle after
                  low, at once                        ``win_alive[p]`` has passed
                                                      two clk_ring stages
0x1C              ``rst_core_n`` low, at once         two clk_ring cycles after
                                                      ``rst_core_n`` rises
================  ==================================  ===========================

A port reset stops the port clock, so ``stat_event`` returns to zero only
after the release. The ring view of a partition therefore rises only after
``win_alive``, which itself rises at least ten port clock cycles after
``stat_event`` has been cleared. A view taken from the reset pins alone would
count that change as an event.

Router discards are counted in the core domain like the partition events. A
saturating 8-bit count keeps pending discards, and the discard toggle changes
only when at least 32 clk_core cycles have passed since its last change.

Resets
------

The effect of each reset on the top units is given in the following table.
The effect on the partitions and the lengths of the resets are given in the
Resets section.

===================  ===========================  ====================  ==================
Unit                 ``rst_core_n``               ``rst_portp_n``       ``rst_ring_n``
===================  ===========================  ====================  ==================
window writer p      free, grant toggle to 0,     filling goes to       none
                     staging cleared              free, held and taken
                                                  kept
schedule router      holding stage empty,         entries for p         none
                     ``sched_ready`` low until    discarded while
                     the ports have settled       ``win_alive[p]`` low
estimate streamer    ``est_valid`` low, bank      none                  none
                     select to bank 0, nothing
                     to send
estimate banks       contents kept, not sent      none                  none
ring node registers  none                         none                  defaults, counters
                                                                        to zero
core copy of mu0,    defaults, loaded once        none                  defaults, loaded
lambda_shift         after the reset                                    when ``ring_alive``
                                                                        rises
discard source       pending count cleared        none                  none
bus pipeline         runs                         runs                  runs
===================  ===========================  ====================  ==================

Every register of a unit resets at the first edge of its clock after the
reset synchronizer output falls, which follows the reset pin at once. The
top domains leave reset within three cycles of their own clock after the pin
rises.
