.. ============================================================================
.. specification.rst -- trigger specification and plan
.. ============================================================================

==========================================================
Runt and Metastable-Level Trigger: Specification
==========================================================

1. Design
=========

The trigger is the runt and metastable-level trigger of an eight-channel
serial-data oscilloscope. Each channel delivers ten 12-bit samples per cycle of
the 1.0 GHz sample clock ``clk`` (10 GS/s). Every sample is classified against
three thresholds (low, mid and high) with hysteresis, which follow the signal's
top and base levels as found by two histograms. Full swings, runts and dwells
at the metastable level are marked, tested against width and run-length limits
in unit intervals, and combined across channels into one 64-bit trigger record
(channel, lane, type and timestamp) for the timebase block.

The design has two levels. ``channel_tile`` processes one channel and is
hardened once and placed eight times. ``trigger_top`` holds the tiles, the event
alignment, cross-channel logic, holdoff and timestamp, the register bridge, and
the clock, reset, scan and power structure. The kit is ASAP7. There are no
memories: every histogram bin is a flip-flop counter.

The names below are fixed for the project, and the sign-off limits use them.

================== ================ ===============================================
Item               Name             Value
================== ================ ===============================================
Tile level         ``channel_tile`` 46,619 cells at synthesis, 8 instances
Top level          ``trigger_top``  6,093 cells of its own at synthesis
Sample clock       ``clk``          1.0 ns in mode ``func``, 10 ns in ``shift``
Register clock     ``reg_clk``      10 ns, asynchronous to ``clk``, top only
Modes              ``func``,        ``shift`` holds ``scan_en`` and ``test_mode``
                   ``shift``        at 1 by case analysis
Corners            SS, TT, FF       setup at SS 0.63 V 100 C, hold at SS and FF
Histogram bins     ``BINS``         24, chosen from 24 to 40 by trial synthesis
================== ================ ===============================================

The ports and registers are defined in the companion document *Trigger
Interface: Ports and Registers*. This document refers to it as the interface
definition.

2. Performance targets
======================

The design is built to the targets in the following table.

=============================== ===============================================
Target                          Value
=============================== ===============================================
Sample clock                    1.0 GHz at SS, 0.63 V, 100 C
Register clock                  100 MHz, asynchronous
Scan shift                      100 MHz on both clocks
Clock uncertainty               30 ps setup, 8 ps hold
On-chip variation               5% derate, early and late, cells and nets
Throughput                      10 samples per cycle per channel, no stall
Trigger latency                 11 cycles, fixed (12 allowed)
Sample input delay              400 ps
Record output delay             500 ps
Register port delays            4.5 ns, input and output
SLVT share                      at most 28% of the cells of each level
Static IR drop                  3% per rail at 1.25 times the workload power,
                                shared as 0.6% in the tile and 1.8% in the top
                                at the workload power (section 9.5)
=============================== ===============================================

3. Data flow and latency
========================

3.1 Pipeline
------------

A sample passes seven tile stages and four top stages. Stage Tk registers the
sample of input cycle n at the end of cycle n + k - 1, so the tile's outputs for
input cycle n are valid in cycle n + 7, and the record in cycle n + 11.

======= ======= ===========================================================
Stage   Level   Work
======= ======= ===========================================================
T1      tile    sample capture at the pins, code conversion, valid bit
T2      tile    six threshold comparisons per lane, bin index, above-mid bit
T3      tile    lane transition maps and their prefix composition
T4      tile    zone and mid-side loops, states after each lane
T5      tile    event type per lane, in-band and run counters
T6      tile    width and run tests
T7      tile    event registers at the pins
S1      top     event capture in the spine beside each tile
S2      top     cross-channel logic per lane
S3      top     holdoff loop, first lane, lowest channel, timestamp
S4      top     ``trig_valid`` and ``trig_record`` registers at the pins
======= ======= ===========================================================

The trigger latency is therefore exactly 11 cycles from a sample at the top's
input to its record at the output. The requirements allow 12, and the twelfth
cycle is held in reserve for a stage that placed timing shows to be needed.

The histogram and tracker path runs beside stages T3 to T7. Its hits of input
cycle n are in the bins at the end of cycle n + 3, and thresholds that follow
from them reach the comparisons within 16 further cycles. This path is outside
the trigger latency.

3.2 Cycle numbering
-------------------

Edge n is the rising edge of ``clk`` that ends cycle n. An input held in cycle n
is sampled at edge n, and a register loaded at edge n shows its new value in
cycle n + 1. Every statement of timing in this document uses this numbering.

4. Channel tile
===============

4.1 Input stage
---------------

The input stage registers the ten samples at the pins (T1) and converts each
from two's complement to an unsigned code x from 0 to 4095 by inverting bit 11.
Each lane carries a valid bit. The valid bit of input cycle n is the value of
the tile's ``rst_n`` in cycle n, so samples that arrive while the ``clk`` domain
is in reset are never counted or classified.

The ``rst_n`` pin drives the T1 valid bit directly and one reset register per
unit, which is placed beside its unit, resets it and opens its clock gates.
With ``rst_n`` low in cycles a to r - 1, each unit is in reset in the cycles
that the next table gives and acts on it at the edges that end them.

===================== ================ ================ =================
Unit                  Reset taken from Latency (cycles) In reset
===================== ================ ================ =================
Input stage, T1 valid ``rst_n`` pin    0                cycles a to r - 1
Input stage, T2       unit register    1                cycles a + 1 to r
Histograms            unit register    1                cycles a + 1 to r
Level tracker         unit register    1                cycles a + 1 to r
Transition classifier unit register    1                cycles a + 1 to r
Qualifier (T6, T7)    unit register    1                cycles a + 1 to r
Register block        unit register    1                cycles a + 1 to r
===================== ================ ================ =================

Every word still in the pipeline at edge a + 1, from input cycle a - 5 on, loses
its valid bit there, and every hit of input cycle a - 1 or earlier that is not
yet in the bins is dropped. The threshold pipeline and the mode tree are reset
with the tracker and the histograms (4.2, 4.3), so the samples of input cycles
r to r + 4 are sorted by mid 2048 and classified with events disabled. Nothing
from before a reset is therefore counted or marked after it, even after a
reset of one cycle, and the samples of input cycle r are the first that are
counted and classified. No event is marked after a reset until the tracker
locks, or until an apply in manual mode. What the ports show meanwhile is given
in the interface definition, section 2.3.

In T2 each lane makes the six comparisons of the classifier, against the
thresholds with their hysteresis:

================ ===================================
Signal           Condition
================ ===================================
``above_high``   x > high + hysteresis_high
``below_high``   x < high - hysteresis_high
``above_low``    x > low + hysteresis_low
``below_low``    x < low - hysteresis_low
``above_mid``    x > mid + hysteresis_mid
``below_mid``    x < mid - hysteresis_mid
================ ===================================

The sums and differences are formed once, as signed 14-bit values, so no
threshold wraps. T2 also forms the lane's bin index and histogram side:

* bin = 0 when x < offset, else min((x - offset) >> shift, ``BINS`` - 1);
* side = above when x >= mid, else below (plain comparison, no hysteresis).

The index has $clog2(``BINS``) bits, and no multiplier is needed for any
accepted ``BINS``. Offset and shift come from register ``WINDOW``, so the bins
can span a small signal. With shift s each bin is 2\ :sup:`s` codes wide, and a
level is reported at its bin's centre, so the level error is at most
2\ :sup:`s-1` codes. At the reset value of ``WINDOW`` (offset 0, shift 7) the
bins span codes 0 to 3071, so a signal whose top lies above 3071 needs a wider
or shifted window before its top level is exact. The smallest swing at which
events can be enabled grows with the bin width, and shifts 3 to 9 are usable
(section 4.3). A write to ``WINDOW`` clears both histograms, because counts
binned with one window read as wrong levels in another (4.3).

With ``BINS`` 24 and shift 5 the window spans 768 codes and the level error is
at most 16 codes, which suits a swing of 386 codes between 2047 and 2433. The
level error moves the thresholds, and with them the smallest runt that is
marked. A runt_high is marked when its peak passes low + hysteresis_low, so
from a true base L\ :sub:`B` it must rise at least
(B - L\ :sub:`B`) + ((S · fraction_low) >> 8) + hysteresis_low + 1 codes, where
B - L\ :sub:`B` is the level error. A runt_low must fall
(T\ :sub:`true` - T) + (S - ((S · fraction_high) >> 8)) + hysteresis_high + 1
codes below the true top, by the same reasoning. For these two levels at the
reset fractions the smallest marked runt_high is 35 to 64 codes high (9% to
17% of the swing) and the smallest runt_low 34 to 63 codes deep, depending on
the offset (model test ``test_t12_smallest_marked_runt_by_offset``). The
offset should place the level that matters at a bin centre, at
an offset equal to L - 2\ :sup:`s-1` modulo 2\ :sup:`s`. Offset 1999 places both levels
within two codes of a centre, and the smallest marked runts are then 48 and
50 codes. Where the offset cannot be chosen, fraction_low and fraction_high are
set for the wanted runt depth with a level error of half a bin.

4.2 Histograms
--------------

The tile has two histograms of ``BINS`` 16-bit bins. The *above* histogram
counts valid samples with side above, the *below* histogram those with side
below. Each bin can gain up to ten hits a cycle.

Counting is pipelined. The hits of input cycle n are decoded and counted per bin
into 4-bit hit counts registered at edge n + 2 (H3), and added to the bins at
edge n + 3 (H4). The hit counts become 0 at an edge at which the histograms are
in reset (4.1), so hits in flight at a reset are never added after it, even
after a reset of one cycle.

The bins change as follows at each edge, in this priority:

1. Reset (4.1), or an edge of a clear (4.3): every bin of both histograms
   becomes 0, and so does the halving count.
2. Freeze (``CONTROL.freeze``): every bin holds. Halving is suppressed.
3. Halving: every bin of both histograms becomes (bin >> 1) + hits, and the
   halving count increments, wrapping at 16 bits.
4. Otherwise every bin becomes bin + hits.

A halving happens at the edge that ends the first cycle in which any bin of
either histogram shows bit 15 set (32768 or more), so the two histograms always halve together and no bin
overflows. A halving also happens at each decay tick (4.3). A bin that stops
receiving hits thus fades and reaches 0 after at most 16 halvings. A bin read
returns its count with the halving count in bits 31 to 16, so software can tell
a readback that straddles a halving and rescale the counts read before it by
two per halving.

A pipelined compare tree finds each histogram's largest bin, its *mode*. Ties
go to the lower bin. Each stage of the tree takes four entries and is
registered, so at every accepted ``BINS`` the tree has three stages, and the
mode that the tracker sees in cycle c is that of the bins in cycle c - 3.
Every rule of section 4.3 uses the mode seen in its cycle. The tree is reset
with the histograms, so it shows no mode from before a reset. Its latency must
stay at or below seven cycles, so that the tracker sees no mode from before a
clear of eight edges once the clear has ended. The histogram *gives a level*
in a cycle when the mode's count is at least ``MIN_COUNT``, and the level is
the centre code of the mode bin, offset + mode · 2\ :sup:`shift` +
2\ :sup:`shift-1`, with 2\ :sup:`shift-1` taken as 0 at shift 0, limited to
4095. The above histogram gives the top level and the below histogram the base
level. A ``MIN_COUNT`` written in cycle m decides whether a histogram gives a
level from cycle m + 6.

4.3 Level tracker
-----------------

The tracker filters the two levels, sets the three thresholds from them and
decides, with a state machine of four states, when events are enabled. It also
re-centres mid when one side stays empty, and sorts the samples again when the
mid formed from the levels has moved away from the mid that sorted them.

**Filter.** Each level has a filter register f of 16 bits holding the level
times 16. In a cycle in which its histogram gives a level L, f becomes 16 · L if
the level is not yet valid, and otherwise moves towards 16 · L by
(16 · L - f) / 2\ :sup:`k` rounded away from zero, where k is ``FILTER``:

* f + ((16 · L - f) >>> k) when 16 · L < f, with >>> an arithmetic shift;
* f + ((16 · L - f + 2\ :sup:`k` - 1) >> k) when 16 · L > f.

The level is then valid. Because every step is at least one unit, f reaches
16 · L exactly from either side, and the filtered level f >> 4 settles on L
(at most 4095). A plain shift would stop 15 units short of a level approached
from below at k = 4, one code low. In a cycle in which the histogram gives no
level, f and the valid flag hold, so the tracker holds the last level. The
valid flags are cleared by reset and at every edge of a clear.

**Thresholds in automatic mode.** With both levels valid, let B be the base
level, T the top level and S = max(T - B, 0) the swing. Then

* low = B + ((S · fraction_low) >> 8),
* mid = B + ((S · fraction_mid) >> 8),
* high = B + ((S · fraction_high) >> 8).

Until both levels are valid, low, mid and high all equal the starting mid. The
starting mid is 2048 after reset. A re-centring loads it with the re-centred
value. ``COMMAND.clear`` and a write to ``WINDOW`` in automatic mode, a loss of
lock and a sorting load it with the mid of the threshold set formed in the
cycle whose edge starts their clear (the *mid in use*), which is the starting
mid itself unless both levels are valid. Samples therefore go on being sorted
by the mid in use when the levels are cleared.

**Clears.** A clear lasts eight edges. A clear that starts at edge e empties
both histograms and sets the halving count to 0 at edges e to e + 7 (4.2),
clears both level-valid flags at the same edges, and lets no filter take a
level there. The first hits kept are those of input cycle e + 5. The eight
edges outlast the mode tree (three cycles, 4.2), so the tracker sees no mode
from before the clear, and they outlast the threshold pipeline, so every hit
kept was sorted by a mid formed after the clear started. A clear starts at the
following edges:

* edge m + 1, for ``COMMAND.clear`` or a write to ``WINDOW`` in cycle m. The
  hits of input cycles up to m are binned with the old window and arrive at
  edges up to m + 3, inside the clear;
* the edge of a loss of lock, a sorting or a re-centring (rules 2, 4 and 5
  below).

A clear that starts while another runs restarts the count of eight edges.

**Lock condition.** In every cycle the tracker evaluates the lock condition.
With s the shift of ``WINDOW``, it holds when all of the following hold:

* both levels are valid, and both histograms give a level;
* the centre of each histogram's mode bin lies within 2\ :sup:`s` codes (one
  bin) of that histogram's filtered level;
* neither histogram is quiet;
* low - B > 2\ :sup:`s-1` + hysteresis_low and T - high > 2\ :sup:`s-1` +
  hysteresis_high, with low and high formed as above from the active
  fractions, and 2\ :sup:`s-1` taken as 0 at s = 0.

A histogram is *quiet* in cycle c when none of the W edges before cycle c
brought a hit to its mode bin, where W is ``LOCK_WINDOW``, or 1 when
``LOCK_WINDOW`` is 0. A histogram is not quiet in the first W cycles after a
reset, since the reset clears the tracker's counters (section 6.1). The hits
of input cycle n arrive at edge n + 3 and are compared with the mode that the
tracker sees in cycle n + 3. They count during freeze as well, although the
bins do not add them then. Hits in a bin next to
the mode do not count, because a level that moves into the next bin keeps its
old mode for many halvings while the new bin fills, and lock must be lost then.

The margin condition keeps low and high further from the levels than half a bin
plus their hysteresis, because a true level can lie half a bin from the bin
centre that the tracker reads. It also holds events off while a fresh histogram
still carries samples sorted by the starting mid, because the two halves of a
level that lies near that mid read as a swing of about one bin. It sets the
smallest swing T - B at which events can be enabled, which the next table
gives for the reset fractions and hysteresis. A signal is sure to meet it when
its true swing exceeds the figure by one bin.

===== ========= ==============
Shift Bin width Smallest swing
===== ========= ==============
3     8         128
4     16        168
5     32        247
6     64        404
7     128       719
8     256       1349
9     512       2610
===== ========= ==============

**States.** The state is shown in ``STATUS[5:4]``, with the codes of the
following table.

=========== ==== ========================= =========================================
State       Code Events                    Entered
=========== ==== ========================= =========================================
acquiring   0    off                       at reset, on ``COMMAND.clear`` or a write
                                           to ``WINDOW``, in manual mode, after a
                                           re-centring
locked      1    on while the lock         after a full window of the lock condition
                 condition holds
holding     2    off                       from locked, when the lock condition fails
re-centring 3    off                       from a tick that re-centres mid until its
                                           clear ends
=========== ==== ========================= =========================================

In acquiring, locked and holding the filters run and the thresholds follow the
levels as described above, except at the edges of a clear. Holding differs
from acquiring only in how it is entered, so ``STATUS`` tells a lost lock from
one not yet found. The state changes at the edge that ends cycle c by the first
of these rules that applies:

1. Reset gives acquiring. It also ends a re-centring and a clear.
2. A tick that re-centres mid (below) gives re-centring and starts a clear. The
   state stays re-centring until that clear has run its eight edges, also when
   rule 3 restarts it, and becomes acquiring at the last of them.
3. ``COMMAND.clear`` or a write to ``WINDOW`` starts a clear and gives
   acquiring, except in re-centring, which continues. ``CONTROL.manual`` set
   gives acquiring, except in re-centring, which continues until its clear
   ends.
4. In locked, if the lock condition fails in cycle c, the state becomes holding
   and a clear starts (loss of lock). The starting mid is loaded with the mid
   in use.
5. In acquiring or holding, if both levels are valid and the mid in use
   differs from the starting mid by more than 2\ :sup:`s` codes (one bin), the
   starting mid is loaded with the mid in use and a clear starts (a sorting).
   The state does not change, so a sorting in holding still shows a lost lock.
   A sorting follows at most one other sorting: after two, the next waits for a
   tick, for lock, or for a clear by rules 2 to 4.
6. In acquiring or holding, if the lock condition has held in cycle c and in
   each of the W - 1 cycles before it, all after the last clear started and
   after the last cycle in manual mode, the state becomes locked.

A sorting stops counts sorted by an old mid from leaving a tail of one level
as a mode. A base idling at the starting mid (2050 at 2048) splits into bins 15
and 16, and when a line to 3008 starts, bin 15 stays the base mode while the
top moves, so lock would follow at a base of 1984 with the true base 66 codes
above it. Sorting moves the starting mid to 2191 while the top level walks up,
and again to 2560 once the top is found, after which the levels read 2112 and
3008 (model test ``test_t2_idle_base_at_start_mid_sorts_again_before_lock``).
On a line of two levels a sorting lands between them once the levels formed
before it lie on both sides, and the levels formed next give the same mid
within a bin, so no third sorting follows. On a line of more levels held
equally long, the modes tie between levels and each sorting can form a new
mid. The limit of two sortings in a row stops that from repeating at the rate
of the clears (model test
``test_t2_lines_of_four_levels_sort_at_most_twice_in_a_row``).

**Event enable.** In automatic mode the threshold set formed in cycle c enables
events when the state is locked and the lock condition holds in cycle c, so a
condition that fails disables events from the same set, a cycle before the
state leaves locked. In manual mode events are enabled once an apply has been
made with manual mode set (``STATUS.manual_applied``), whatever the histograms
show. That flag is set by an apply made while ``CONTROL.manual`` is 1, and
cleared by reset and whenever ``CONTROL.manual`` is 0. ``STATUS.events_enabled``
shows the enable of the set formed in the cycle that a read returns. While
events are disabled, the zone state is held unknown (4.4), so no event is
marked and the first sample outside the band after enabling sets the zone
without an event.

**Threshold set.** The thresholds, their hysteresis and the event enable that
the tracker forms from its state and the active registers of cycle c make up one
threshold set. The set passes through the threshold pipeline as one word and is
used for the samples of input cycle c + 4 and for no others. The T2
comparisons of those samples use its bounds, and its enable is registered with
them in T2 and T3 and acts on the zone loop in T4. A lock entered at edge e
therefore enables events from input cycle e + 5, a lock condition that fails in
cycle c disables them from input cycle c + 4, and no sample is classified with
the enable of one set and the thresholds or hysteresis of another. The
threshold pipeline is reset with the tracker, every word in it becoming the
reset set: enable 0, low, mid and high 2048, and hysteresis 8, 8 and 8.

**Shadow registers and apply.** ``FRACTION``, ``HYSTERESIS``, ``MANUAL_*``,
``UNIT_INTERVAL``, ``WIDTH_LIMIT`` and ``RUN_LIMIT`` are written to shadow
registers. ``COMMAND.apply`` in cycle m copies them all to the active set, which
holds them from cycle m + 2. The thresholds, hysteresis and enable that follow
act from input cycle m + 6 in both modes. The limits converted to samples are
used by the T6 tests from cycle m + 7, which test the events of input cycle
m + 2, however closely applies follow one another. The events of input cycles
m + 2 to m + 5 are therefore classified with the old thresholds and tested
against the new limits. An apply whose fractions or
hysteresis break the margin condition disables events from input cycle m + 6,
because the condition fails in cycle m + 2.

**Manual mode.** With ``CONTROL.manual`` set, low, mid and high are the applied
values of ``MANUAL_LOW``, ``MANUAL_MID`` and ``MANUAL_HIGH``. The histograms and
the tracker run on, sorting by the manual mid, and the state is acquiring once
a re-centring under way has ended (rule 3). No sorting or re-centring starts,
and a clear leaves the starting mid as it is.

**Decay tick.** A timer counts ``clk`` cycles while the histograms are not
frozen. When the count reaches ``DECAY`` it raises a decay tick and restarts
from 0, so ticks come every ``DECAY`` cycles. ``DECAY`` = 0 gives no tick, and
the timer then holds its count. A write to ``DECAY`` does not restart the
count, so a ``DECAY`` below the count raises a tick in the cycle in which the
write takes effect. Neither a clear nor a re-centring restarts the count.

A tick raised in cycle c, in which the count reaches ``DECAY``, halves both
histograms at edge c + 3, unless a clear is running or starts at that edge. It
is judged there for re-centring from the hit counts, levels, bins and mode
counts of cycle c. Freeze, manual mode and a running clear are taken at edge
c + 3. The hits added at edge c count in the interval that ends at edge c. The
tick ends a run of sortings (rule 5) at edge c + 3, not in cycle c. A sorting
at edge c + 3 itself is judged and counted with the run before the tick, which
then goes on.

**Re-centring of mid.** For each histogram the tracker counts the hits it has
received since the last tick, saturating at ``MIN_COUNT``. The counts go on
during freeze, while the timer stops. At a tick a histogram is *starved* when
it received fewer than ``MIN_COUNT`` hits in the whole interval, or when it
gives no level in cycle c. At a tick in automatic mode, outside a clear, if
exactly one histogram is starved, the other histogram's occupied bins are
examined. A bin is occupied when its count is at least ``MIN_COUNT`` and at
least 1/16 of that histogram's mode count as the tracker sees it in cycle c
(16 times its count reaches the mode count). Mid is re-centred when both of the
following hold:

* the occupied bins form at least two groups, with at least one bin that is
  not occupied between two of them;
* the centres of the lowest and the highest occupied bin lie at least
  ``MIN_SWING`` codes apart.

Mid then moves to the mean of those two centres (rounded down), and rule 2
applies. Otherwise nothing moves. The first hits kept after the clear of a
re-centring at edge e are those of input cycle e + 5, the first that the new
mid sorts.

Starvation is judged by hits and by the level, for three reasons. A few stray
samples per interval must not stop the re-centring, a histogram that stops
receiving hits after a step of the levels keeps a stale mode for many halvings,
which must not hold mid, and stray hits that never build a level must not hold
it either. Clearing on re-centring stops counts sorted by the old mid from
collapsing the swing. The minimum span and the gap stop an idle line from
pulling mid onto its level: a noisy idle level (960 with noise of 50 codes
rms) occupies bins 6, 7 and 8, which span 256 codes but form one group. The
floor of 1/16 of the mode lets a level that the signal holds for a tenth of the
time count as occupied. Bins that only the edges of a signal cross lie between
its two levels, so they never widen the span.

**Loss of lock.** Lock is judged over the lock window rather than at a decay
tick, because a tick comes only every ``DECAY`` cycles and would leave that long
for false events after a step. The window has a register of its own because it
is set by the longest run of like bits on the line, not by how fast the levels
drift. A line must bring a hit to each level's mode bin in every window, so the
reset value of 32 cycles accepts runs of like bits up to about 300 samples long
(PRBS31 at up to 9 samples per UI).

After a step of the levels the histogram whose level has gone becomes quiet. If
n is the last input cycle with a sample in that level's mode bin, the lock
condition fails in cycle n + W + 4 at the latest, events are off from input
cycle n + W + 8, and the state is holding from cycle n + W + 5. Samples before
that are classified against the old thresholds, and dips towards the new
levels that stay inside the band are marked as runts. After the step of the
levels from (1000, 3000) to (2200, 2800) at ``DECAY`` 1024, on a PRBS7 line at
4 samples per UI with edges of 0.3 UI and noise of 8 codes rms, the state is
holding from 36 cycles after the step and 11 runt_low are marked before, in
input cycles 7 to 37 after it (model test
``test_dr2_level_step_gives_no_false_runt``, a listed miss). Each of them is a
dip from a top that noise has carried above high + hysteresis_high (2808), so
the same step without noise marks none.

The loss of lock clears the histograms, so the levels form again from fresh
counts sorted by the mid in use. When both new levels lie on one side of it,
the first tick after the new level has formed re-centres mid, and lock follows
after the eight clears, the ``MIN_COUNT`` hits that each histogram needs to
give a level and one window. The new swing must also meet the smallest swing
above. The step above, with a swing of 600 codes, stays in acquiring at the
reset fractions. With fractions of 64, 128 and 192 and the same line it is
re-centring from 84 cycles after the step and locks again at 144 (model test
``test_dr2_level_step_locks_again_after_recentring``). The tick can come up to
``DECAY`` cycles later than it did there.

A level that moves into the next bin leaves its old mode bin quiet, so lock is
lost even while the old mode still holds the larger count. With the top at 2600
and the base stepping from 1700 to 1830 (bin 13 to bin 14), lock is lost 36
cycles after the step and found again at 94, with the base read at 1856. As
after any step, the dips before events are off are marked, 24 runt_low in
input cycles 2 to 38 after the step on a PRBS7 line with noise of 4 codes rms
(model test ``test_t1_base_into_next_bin_loses_lock_and_relocks``). A base that drifts
from 1000 to 2150 in 10,000 cycles under a top at 3008 loses lock at each bin
it enters, for 58 to 62 cycles each time, and no runt is marked (model test
``test_t1_slow_drift_marks_no_runt``).

**Idle line.** On an idle line one histogram becomes quiet, so lock is lost,
events are off and the histograms are cleared. Only the idle level forms
again, and the thresholds equal the mid in use, because a re-centring needs two
groups of occupied bins spanning ``MIN_SWING``. When a line idling at its base
(960, with its top at 3008) resumes, the top forms and lock follows 60 cycles
later (model test ``test_idle_line_keeps_mid_and_holds_events_off``). A line
that idles at a level between its own (2000) has that level formed in place of
the top. When it resumes, the base forms, a sorting moves the starting mid to
1472, the top forms in the fresh counts, a second sorting moves the starting
mid back to 1984, and lock follows 110 cycles after the line resumes (model
test ``test_t3_idle_at_a_third_level_locks_again_after_sorting``). Rare pulses
on an idle line are caught in manual mode only.

**Usable settings.** With ``BINS`` 24 and the reset fractions and hysteresis,
shifts 3 to 9 can lock. Below shift 3 the smallest swing exceeds the span of
the 24 bins, and above shift 9 it exceeds the code range. A level that gives h
hits a cycle keeps h · ``DECAY`` counts just after a halving, so ``DECAY`` must
be 0 or at least ``MIN_COUNT`` / h: at least 7 at the reset ``MIN_COUNT`` for an
idle level, and 13 for a level held half the time. With ``DECAY`` 0 the tracker
locks only on a line whose levels lie on both sides of the mid in use, because
a line is then never re-centred. A line is re-centred only when the centres of
its levels' bins lie ``MIN_SWING`` apart, so ``MIN_SWING`` is set below the
smallest swing to be tracked. The reset value of 256 exceeds the smallest
swing of shifts 3 to 5 in the table above. ``MIN_COUNT`` must be at least 1,
because at 0 an empty histogram gives a level.

4.4 Transition classifier
-------------------------

**Zone state.** The classifier carries a zone state from lane to lane and from
lane 9 of one cycle to lane 0 of the next. The states are unknown, low, rise
(inside the band, coming from low), high and fall (inside the band, coming from
high). Each valid sample moves the state as the following table gives, the
first condition that holds deciding.

=========== ================================ ================================ ==========
State       First condition                  Second condition                 Otherwise
=========== ================================ ================================ ==========
unknown     ``above_high``: high             ``below_low``: low               unknown
low         ``above_high``: high             ``above_low``: rise              low
rise        ``above_high``: high             ``below_low``: low               rise
high        ``below_low``: low               ``below_high``: fall             high
fall        ``below_low``: low               ``above_high``: high             fall
=========== ================================ ================================ ==========

The state is unknown after reset and while events are disabled, and the first
valid sample outside the band sets it without an event.

**Mid-side bit.** A second state, the mid-side bit, is set by ``above_mid``,
cleared by ``below_mid`` and held otherwise. It is 0 after reset and gives the
logic level of each sample. It is carried across lanes and cycles like the zone,
and is driven on ``event_level`` for every lane.

**Events.** An event is marked at a sample by the state change that it causes:

=============================== ========= ======================================
State change                    Type      Width
=============================== ========= ======================================
low to high, rise to high       rise      in-band count before the sample
high to low, fall to low        fall      in-band count before the sample
rise to low                     runt_high in-band count before the sample
fall to high                    runt_low  in-band count before the sample
in-band count reaches ``DWELL`` dwell     ``DWELL``
=============================== ========= ======================================

The *in-band count* is the number of consecutive samples up to and including the
current one whose state is rise or fall, saturating at 4095. It is 0 at a
sample in any other state. A dwell is marked at the sample at which the in-band
count reaches ``DWELL``, so once per stay in the band, also at ``DWELL`` = 4095
where the count saturates. ``DWELL`` = 0 marks none.

**Runs.** The *run count* is the number of consecutive samples up to and
including the current one with the same mid-side bit, saturating at 4095. It is
1 at a sample where the bit changes, and 0 after reset. The *preceding run* of a
sample is the run count at the last sample whose state was low or high before a
sample at which the state left low or high. It is latched at each such change,
including a direct jump from low to high, and is 0 after reset. Every event
carries the preceding run latched at or before it. For a runt this is the run of
like bits before the signal left its level, whether or not the runt crosses mid.

**Loop closure.** The zone and mid-side loops must close in one cycle. Every
comparison is made for every lane in T2, which gives each lane a map from the
five zone states to the next state and a set, clear or hold action for the
mid-side bit. A parallel-prefix network composes the maps of lanes 0 to i for
every i (T3), independently of the state. In T4 the state carried from the last
cycle selects one entry of each composed map: a 5:1 multiplexer of 3 bits for
the zone and a 2:1 multiplexer for the mid-side bit. The in-band count, run count
and preceding run are closed the same way in T5, with the per-lane values formed
ahead and one adder and multiplexer in each loop.

4.5 Width and pattern qualifier
-------------------------------

Each event is tested in T6 and registered at the pins in T7. It is reported on
``event_valid`` when its type is enabled in ``QUALIFY[4:0]``, its width passes
the width limits if ``QUALIFY[12:8]`` enables that test for its type, and its
preceding run passes the run limits if ``QUALIFY[20:16]`` enables that test.

Limits are set in unit intervals (UI). A run of n samples counts as round(n /
u) UI, where u is the number of samples per UI from ``UNIT_INTERVAL``. So a
minimum of N UI passes n >= (N - 1/2) · u, and a maximum of N UI passes
n < (N + 1/2) · u. The limits are converted to samples once, when they are
applied, with u held as an unsigned 4.8 value q (u = q / 256):

* minimum in samples = ceil((2N - 1) · q / 512), for N >= 1;
* maximum in samples = ceil((2N + 1) · q / 512) - 1, for N >= 1;
* N = 0 disables that bound: the minimum becomes 0 and the maximum 4095;
* every converted limit is limited to the range 0 to 4095.

At 4 samples per UI a limit of exactly 5 UI passes runs of 18 to 21 samples. At
3.2 samples per UI (q = 819) a limit of exactly 3 UI passes 8 to 11 samples, so
every sampling phase of a true 3-UI run passes.

4.6 Register block
------------------

The register block decodes the one-cycle requests of the tile's register port,
holds the configuration and shadow registers, and returns read data with a
fixed latency of three cycles (interface definition, section 2.2). The clock
gates of the configuration registers open only on a write or during reset.

5. Trigger top
==============

5.1 Register bridge
-------------------

The bridge crosses each register access from ``reg_clk`` to ``clk`` and back. In
the ``reg_clk`` domain it registers ``reg_req`` and, on a new request, holds
address, direction and write data and raises a request flag. The flag crosses
to ``clk`` through a two-flop synchronizer. The ``clk`` side then takes the held
address and data, which have been stable for at least two ``clk`` cycles,
performs the access, holds the read data and raises an acknowledge flag, which
crosses back through a two-flop synchronizer and raises ``reg_ack``. The request
flag falls after the host drops ``reg_req``, and the acknowledge flag falls
after the ``clk`` side sees the request flag low.

The ``clk`` side takes no request while the ``clk`` domain is in reset, nor for
64 cycles after it, so a request then waits with no acknowledge. A request that
waited through a ``clk`` reset reaches the tiles' register bus in cycle
n\ :sub:`0` + 65, where n\ :sub:`0` is the tiles' first cycle out of reset
(section 6.1), whatever the phase of ``reg_clk``. The ``clk`` side raises its
acknowledge flag only if the request flag is still high when the access
completes.

A ``clk`` reset can clear the acknowledge flag while the ``reg_clk`` side is
capturing the held read data, and a request that is still raised is then
served again. That access reloads the held read data about 68 ``clk`` cycles
after the reset cleared the flag, and the ``reg_clk`` side captures the data
two ``reg_clk`` edges after its first stage saw the flag. The settling time
keeps the reload clear of the capture up to about 34 ``clk`` periods per
``reg_clk`` period, which sets the upper bound of thirty on the clock ratio
below. At a higher ratio the reload can meet the capture and return a word
mixed from two reads.

After a reset of ``reg_clk`` alone, the bridge accepts no new request until its
synchronized acknowledge is low, so a stale acknowledge from before the reset
cannot complete a new request. The outputs during that reset are given in
section 6.2.

``clk`` must run between five and thirty times as fast as ``reg_clk``. With
``reg_req`` raised in ``reg_clk`` cycle r, ``reg_ack`` rises in cycle r + 4 when
``clk`` runs more than nine times as fast as ``reg_clk``, as the specified
clocks do, and in r + 4 or r + 5 at ratios from five to nine, because a tile
access takes nine ``clk`` edges from the request flag to the acknowledge flag.
``reg_ack`` falls four cycles after ``reg_req`` falls, at every ratio. With the
request dropped in the cycle after ``reg_ack`` rises, an access takes 10 or 11
``reg_clk`` cycles, and 100 ns at the specified clocks. An access cut by a
``clk`` reset is served again after it, so a write in flight then can take
effect twice.

5.2 Tile register bus
---------------------

The ``clk`` side of the bridge drives a registered broadcast of address, direction
and write data along the spine, with one request line per tile. Tile k answers
addresses 0x0100·(k+1) to 0x0100·(k+1) + 0xFF. The tiles' read data are
combined by a registered OR, which is correct because a tile drives 0 when it
does not acknowledge. Top registers are decoded in the bridge's ``clk`` side.

5.3 Alignment
-------------

Each tile's events for input cycle n leave the tile in cycle n + 7, and every
tile has the same latency. Stage S1 registers the 10 valid bits, 30 type bits
and 10 level bits of each tile in the spine beside that tile, so that the eight
channels' events for one input cycle enter S2 together.

5.4 Cross-channel logic
-----------------------

In S2 an event of channel c in lane l *qualifies* when channel c is set in
``SOURCE_MASK`` and every channel j meets its level condition in the same lane l:
if bit 2j of ``LEVEL_QUALIFY`` is set, ``event_level`` of channel j in lane l must
be 1, and if bit 2j+1 is set it must be 0. A channel with both bits set blocks
every trigger.

5.5 Holdoff, first lane and lowest channel
------------------------------------------

The lowest qualifying channel of each lane is chosen in S2, since it does not
depend on the holdoff. In S3 the first lane of the cycle with a qualifying event
that is not held off, with that lane's lowest qualifying channel, gives the
record. Samples are numbered 10·n + l for input cycle n and lane l. After a
record for sample s, no record is made for a sample before s + ``HOLDOFF``.
``HOLDOFF`` of 0 or 1 holds off nothing. A holdoff runs out with the
``HOLDOFF`` of its record's cycle, and neither a later write to ``HOLDOFF`` nor
``CONTROL.arm`` shortens or ends it. A cycle gives at most one record. No
record is made while ``CONTROL.arm`` is 0. The holdoff count is a loop that
closes in one cycle.

5.6 Timestamp and record
------------------------

The timestamp of input cycle n is n - n\ :sub:`0`, where n\ :sub:`0` is the first
input cycle whose samples are accepted after the ``clk`` domain leaves reset
(section 6.1), taken modulo 2\ :sup:`54`. The timestamp counter sits at S4 and
is attached to the record there. S4 registers ``trig_valid`` and
``trig_record`` near the output pins, and ``TRIGGER_COUNT`` counts the records.

6. Reset
========

``rst_n`` and ``reg_rst_n`` must each stay low for at least two periods of
their own clock. Both pins are asynchronous and enter a synchronizer whose
first stage has no reset, so a pulse that spans one edge but misses its setup
can resolve as high, and the domain is then not reset.

6.1 Reset of the ``clk`` domain alone
-------------------------------------

``rst_n`` passes a two-flop synchronizer in the ``clk`` domain and one
distribution register, which drives the tiles' ``rst_n`` pins and resets the top's
``clk`` logic. If edge e is the first at which ``rst_n`` is sampled high, the
tiles leave reset in cycle e + 3, and n\ :sub:`0` = e + 3. Assertion is delayed
the same way: if ``rst_n`` is first sampled low at edge a, samples of input
cycle a + 3 and later are not accepted, and records of samples that are in
flight then are discarded.

A reset of ``clk`` alone clears every ``clk`` register that holds state: the
histograms, tracker, zone and mid-side states, counters, valid bits, the
configuration registers of tiles and top, the timestamp and the bridge's ``clk``
side. Datapath pipeline registers are not reset, because their valid bits are,
except the tile's threshold pipeline and mode tree (section 4.1).
``trig_valid`` is 0 from cycle a + 3 until the first record after the reset.
The S4 registers are held clear while the synchronizer's output or the
distribution register is low, so they clear a cycle ahead of S3 and stay clear
until S3 has been cleared, even when ``rst_n`` is sampled low at one edge only.
The tiles' units take their
reset a cycle after the tiles' ``rst_n``, so S1 and the tile register bus are
held in reset for one cycle more than the distribution register and drop what
the tiles still send in the first cycle of the reset. A
register request from the host waits while the ``clk`` domain is in reset and is
served afterwards, and the registers then read their reset values.

6.2 Reset of the ``reg_clk`` domain alone
-----------------------------------------

``reg_rst_n`` passes a two-flop synchronizer in the ``reg_clk`` domain and
resets the bridge's ``reg_clk`` side. With ``reg_rst_n`` first sampled low at
``reg_clk`` edge a, ``reg_ack`` and ``reg_rdata`` are 0 from cycle a + 2 until
an access after the reset is acknowledged. An acknowledge already crossing can
still rise in cycles a and a + 1. Trigger records and configuration are
unaffected. An access in flight when the reset begins is dropped by the
``reg_clk`` side, and a write that already reached the ``clk`` side completes
there. After the reset the bridge takes ``reg_req`` as a new request once its
synchronized acknowledge is low. A request that the host still holds when the
reset ends, whether raised before or during it, is therefore served then, and a
write that had reached the ``clk`` side before the reset takes effect a second
time. A request dropped before the reset ends is not served.

6.3 Test mode
-------------

``test_mode`` bypasses both reset synchronizers, so in test the resets act
directly from their pins. It is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis.

7. Clocking and test
====================

7.1 Clocks
----------

``clk`` enters in the central channel of the south edge and is buffered to a
balanced trunk along the spine, with the eight tile clock pins at equal trunk
distance. The top's own registers are balanced at SS to the tile's internal
insertion delay, taken from the routed tile's own clock report, because the
tile's timing model folds that insertion into its arcs. At the other corners
the balance follows from the same tree, and at FF it is measured (section
9.4). The tile's views are written one corner per session from a constraint
file without ``set_driving_cell``, each as a late model from
``write_timing_model`` and an early model with the earliest clock-to-output
arrivals, which the top's flow reads for min paths. ``reg_clk`` has its own
small tree at the west end.

7.2 Clock gates
---------------

Clock gates are ICG cells behind the wrapper module ``clock_gate``. Its enable is
the functional enable or the domain's reset, since a synchronous reset acts
only on a clock edge, and its test enable is ``scan_en``. Gates serve each
histogram bin counter, the configuration registers and the level tracker.

7.3 Scan
--------

Every flip-flop is a scan flip-flop with a synchronous reset or none, because
the ASAP7 scan flip-flops have no asynchronous reset. The tile has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``). The top has ten chains. Chain k, for k from 0
to 7, runs through the four chains of tile k in series. Chain 8 holds the top's
own ``clk`` registers and chain 9 the ``reg_clk`` registers. Until the chains are
stitched in layout, the scan outputs of the RTL are tied to 0. No chain ends on a
synchronizer's first stage.

8. Floorplan
============

8.1 Tile
--------

The tile core is a 1.5:1 rectangle at 54% starting utilization, computed from
each synthesis. At the synthesized size the die is 124.8 um by 84.2 um (section
9.2), where the plan's 3,300 um² of cells would have given about 96 um by 64 um.
All 256 pins lie on the south (long) edge on M5, in lane-major
order. Lanes 0 to 4 are at the west end, the register port, clock, reset and
scan pins at the centre, and lanes 5 to 9 at the east end. Each lane's event
pins sit beside its sample pins, so each lane group holds 17 pins.

The lane logic (input stage, comparisons, classifier lanes, qualifier and event
registers) lies in a band along the pin edge in the same lane order. Each lane
sends only its bin index, side and valid bit north to the histograms. The two
histograms, with their hit counters and mode trees, fill the northern half. The
tracker and register block sit at the centre.

Signals are routed on M2 to M6. The grid has rails on M1 and M2 and straps on M5
and M6, and the M6 straps are the tile's power pins. The M5 straps run between
the lane pin groups, not through them, and the M6 straps start above a pin band
about 3 um deep, so the pin fan-in keeps its tracks.

8.2 Top
-------

The tiles stand in two rows of four with a horizontal spine between them. The
upper row (channels 0 to 3, west to east) is in orientation R0 with its pins on
the south edge, facing the spine. The lower row (channels 4 to 7) is mirrored
top to bottom (MX), so its pins face north onto the spine in the same west to
east order. Channels between tiles are about 8 um wide, within the 10 um
allowed. The spine is about 24 um high and holds the top's cells. The channel
width and the spine height are derived in section 9.2.

The tiles are raised by whole rows of 0.27 um so that the global-routing cell
of each row of tile pins (a 0.57 um square counted from the die's origin)
reaches into the spine, because a pin whose cell lies wholly inside its tile
has no track to reach it. Of the lifts up to five rows, the floorplan takes
the one that leaves the widest margin. On the present die that is five rows
(1.35 um), with a margin of 0.09 um, so the spine lies from y 89.91 um to
113.67 um (run 152).

The eight sample buses enter on the south edge on M7, within the span of their
tile column and in lane-major order, and run north on M7 over the lower row.
Channels 4 to 7 land on their tiles' pins at the spine's south side, and
channels 0 to 3 cross the spine straight to their tiles' pins on its north
side. Each input port drives one buffer in the spine. The register and scan
ports are on the west edge at the spine, the trigger record on the east edge
at the spine, and ``clk`` and ``rst_n`` on the south edge in the central channel.
The top routes signals on M2 to M7, and M8 and M9 carry power only.

8.3 Power grid and bumps
------------------------

The bumps stand on a lattice of 25 um pitch, centred on the die, with as many
points on each axis as fit with whole 16 um pads. VDD bumps take the even
points of both axes and VSS bumps the odd ones, so each rail has its own square
grid of 50 um pitch, offset from the other's by 25 um in x and in y. On the die
of 532.062 um by 202.230 um the lattice has 21 columns (x 16.031 to 516.031 um)
and 8 rows (y 13.615 to 188.615 um), which give 44 VDD bumps and 40 VSS bumps.
Each bump feeds its rail where that rail's M9 straps lie under its pad. M9
(vertical) and M8 (horizontal) carry wide straps of both rails. M7 straps
connect M8 to the tiles' M6 pins and to the spine's own M5 and M6 straps, in
tracks that the sample buses leave free. An M7 strap pair, with an M5 pair
under it, also stands at each end of the spine (x 4.348 um and 527.203 um),
midway between the outermost sample pin and the core's edge, to feed the
register bridge and the trigger record's registers there.

The IR-drop limit is shared out between the two levels, because their drops
add. The strap sizes and pitches and the shares are derived in section 9.5.

9. Size and margins
===================

9.1 Cell counts
---------------

The requirements estimated 25,000 cells for a tile and 13,000 for the top's own
logic. The planned sizes are now the counts measured at ``BINS`` 24, given in
the following table. Placed counts are the routed cells of the flow's final
report, which include the buffers of the clock trees and hold repair and leave
out taps, ties and fillers. The top's counts are its own, without the tiles.

============== ========= ================ ================ =====================
Level          Estimate  Synthesized      Placed           Planned
============== ========= ================ ================ =====================
Tile           25,000    46,619 (run 150) 47,698 (run 150) 46,619 at synthesis
Top, own       13,000    6,093 (run 152)  9,208 (run 152)  6,093 at synthesis
Whole design   213,000   379,045          390,792          379,045 at synthesis
============== ========= ================ ================ =====================

The tile's cells fall to its units as the next table gives, from the
hierarchical statistics of the synthesis of run 150, rounded to hundreds. The
synthesis maps for delay, and about one cell in six is an INVx1 inverter
(7,864 in run 150).

=================================== ========= ================
Unit                                Estimate  Synthesized
=================================== ========= ================
Input stage                         1,500     5,800
Histograms (2 × ``BINS`` bins)      12,000    21,800
Level tracker                       2,500     7,900
Transition classifier               3,500     4,200
Width and pattern qualifier         3,500     2,800
Tile registers                      2,000     4,100
Tile total                          25,000    46,619
=================================== ========= ================

No accepted ``BINS`` comes near the estimate. The first RTL synthesized to
48,416 cells at ``BINS`` 32 (run 2) and the second to 43,191 at 24 (runs 3 to
13), so ``BINS`` is 24, the value nearest it. The flops now hold their
registers' own values, with an inverter after each flop's inverting output
(run 41), which brought the tile to 45,534 cells. The revised level tracker
(design review, sections 3 and 4) grew from about 6,400 to 7,800 cells, and the
tile synthesized to 46,228 (run 69).

The tile registers hold the limit converter (sections 4.3 and 4.5). The values
of each apply are held once, and the width limits and then the run limits are
converted on two shared datapaths, one for the minimums and one for the
maximums. Each datapath sums its partial products in a carry-save tree with
one final add. The converter takes 1,611 cells and 187.9 um², and the tile
synthesizes to 46,619 cells and 5,185.4 um² (run 150). The converter of the
build of a5dd1c8 passed the applied values through a three-stage delay line
and converted the four limits side by side on four multiplier datapaths. It
took 4,687 cells and 524.1 um², and the tile 49,652 cells and 5,521.2 um²
(run 137). The run record *the limit converter within the die area goals*
gives the change. The histograms cost about 450 cells a bin with their hit
counters, comparators and mode tree, against about 190 estimated, and the
input stage about 600 cells a lane for its six comparisons and bin index. The
flow adds about 1,080 cells to the tile (run 150), among them the clock tree's
buffers and 843 hold cells, 647 at the clock tree stage and 196 at global
route.

The top needs less than half of its estimate, because its spine logic is
registers and small decoders. The flow adds about 3,100 cells to it (run 152),
among them the 960 sample buffers, the clock trees and the hold buffers. The
whole design is then 8 × 47,698 + 9,208 = 390,792 placed cells, against about
213,000 estimated. The outlines are computed again from each synthesis
(section 9.2). Sign-off counts each level's cells without buffers and ties
against the specification's cell figures, 50,000 for the tile and 26,000 for
the top, and finds 44,614 in the tile (run 151) and 5,850 in the top (run
153).

9.2 Outlines
------------

**Tile.** The tile's cells with their scan flops take 5,441.5 um² at the
floorplan (run 150). At 54% starting utilization the core needs 10,077 um², and
a 1.5:1 rectangle of that area is 82.0 um high. The height is rounded to whole
row pairs of 0.54 um and the width to steps of 0.432 um, which lie on both the
site and the M5 track grid, so the core is 122.688 um by 82.080 um (1.495:1,
54.0%). With a margin of 1.08 um on each side the die is 124.848 um by
84.240 um. Its 10,517 um² meet the die area goal of 10,600 um² (run 151).

The long edge then holds the 256 pins with room to spare. The centre group's
86 pins at two M5 tracks (0.096 um) and 1.5 um of strap clearance on each side
take 11.26 um. Each of the ten lane slots gets a tenth of the rest, 11.36 um,
of which its 17 pins at four tracks take 3.07 um, so 8.3 um of every slot is
left for the M5 strap pairs. The pins fill 39 um of the 125 um edge.

**Top.** The column pitch is the tile's width plus an 8 um channel, snapped to
the 0.054 um site, 132.840 um. The die is four tiles and three channels wide,
with the core margin of 1.08 um and an edge ring of 3.24 um (six row pairs) for
the core's rows outside the tiles on each side, so 532.062 um after rounding up
to the site. It is two tiles and the spine high, with the same margins and the
tiles raised by five rows of 0.27 um (section 8.2), so 202.230 um. These are
the figures of the top's floorplan in run 152. The die's 107,599 um² meet the
die area goal of 107,800 um² (run 153).

**Channels.** A channel holds the 2 um halo that keeps rows, taps and straps
off each tile on either side, and between the halos rows for the top's cells
and one M7 strap pair of the top's grid (1.18 um). 8 um leaves 4 um of rows
between the halos and stays 2 um under the limit of 10 um. The pitch leaves
channels of 7.992 um. ``place_macro`` puts the tiles of the second and fourth
columns 0.024 um further east (run 152), so the channels measure 8.016, 7.968
and 8.016 um from west to east, which ``make check-final`` reads as 7.97 to
8.02 um after run 153.

**Spine.** The spine is 44 row pairs high, 23.76 um, the whole number of row
pairs nearest the planned 24 um. Along its middle, where the eight tiles'
events meet, run at most about 300 wires: the 200 event bits of four tiles, the
register broadcast of address, write data, direction and request lines, and
the registered read-back. M2 and M4 alone give 1,155 tracks across 23.76 um,
so about a quarter of them is needed there. The rest of the height serves the
cells that stand beside the tiles' 256 pins: the 960 sample buffers two rows
in from each edge, the S1 capture fences of 16 um by half the spine, the
clock trunk and the cross-channel logic. The top's 1,079.4 um² of cells (run
152) would fill 9% of the spine's 12,590 um². The global route of run 152
used at most 17.9% of any layer (M2), with no overflow.

9.3 Timing margins
------------------

The clock period at SS is 1000 ps. Setup uncertainty takes 30 ps, and the 5%
late derate on a path of about 800 ps takes about 40 ps more, which leaves
about 930 ps for clock-to-output, logic and setup. The zone loop in T4 is one
5:1 multiplexer of 3 bits and one 2:1 multiplexer behind a flip-flop, far inside
that budget. The histogram update path is split at the registered hit counts,
so the accumulate stage holds a 4-bit to 16-bit add, the halving multiplexer
and the clock gate enable. The sample input path has 1000 - 400 - 30 ps, less
derate, for the buffer in the spine, the wire to the tile pin and the capture
flop's setup. The record output path has 500 ps less uncertainty for clock-to-
output and the wire to the east edge. The routed tile meets setup at SS by
30.9 ps (run 151), and the top by 76.4 ps on ``scan_out[7]`` (run 153).

Hold is repaired against 8 ps of uncertainty and the 5% derates, and the
flow repairs it beyond zero by a margin, since its estimates differ from
sign-off's extraction. For the tile each stage's margin is the 5 ps that
sign-off is to keep at FF plus the most that the stage's estimate lost
against extraction, over four builds (commits 6a5d30d, a2bc42e, 815dec7 and
7cf111f), at the endpoints that it read under 25 ps. The following table
gives the figures (``make hold-correlation``).

=================== ================ ================= ==========
Estimate            Mean loss (ps)   Worst loss (ps)   Margin
=================== ================ ================= ==========
Placement (tree)    -0.2 to +0.0     6.20              11.5 ps
Global route        +0.4 to +0.5     8.18              13.5 ps
=================== ================ ================= ==========

The top keeps 20 ps at both stages, and its ECO stage mends hold to 20 ps
and setup to 20 ps on the routed wires. Hold repair may use the delay cells
HB2xp67 to HB4xp67, which are as wide as BUFx2 or wider, so a path that
needs several buffers' delay takes one or two cells. The figures of the
tile built this way are in the run record *the tile's hold repair
recovered* (runs 130 to 132).

9.4 Port budgets
----------------

The top's port budgets on the sample buses (400 ps of input delay), the
trigger record (500 ps of output delay) and the register port (4.5 ns each way)
are the requirements'. The scan ports get 40% of the period, and so does every
port in ``shift``. Every budget counts from the clock pin of the register nearest
its level's mean clock arrival, so the clock insertion lies outside the
budgets. The tile's budgets in mode ``func`` follow from the top's floorplan, as
the following table gives.

================ ======== ======================================================
Tile ports       Budget   Made up of
================ ======== ======================================================
``sample_data``  500 in   400 ps at the top's port, 40 ps for the port's driver
                          and M7 wire over the lower row, 30 ps for the buffer
                          in the spine, 30 ps for the wire to the pin
``cfg_*``        300 in   70 ps clock to output of the spine register beside
                          the tile, 30 ps of wire, 200 ps of skew between the
                          top's tree and the tile's
``rst_n``        500 in   the last register of the top's reset pipeline and
                          the wire along the spine to the farthest tile
``event_*``      600 out  30 ps of wire and 30 ps of setup at the S1 register
                          beside the tile, 200 ps of skew, and the rest for the
                          top
``cfg_*``        300 out  the registered read-data OR beside the tile
``scan_*``       400      40% of the period
================ ======== ======================================================

Inside the tile, a sample thus has 1000 - 500 - 30 = 470 ps from its pin to
the capture flop, and an event 1000 - 600 - 30 = 370 ps from the clock to its
pin, both less derate.

The plan routes the sample wires on M7, but the router chooses their layers.
On the routed top of run 152, 190 of the 960 sample nets run mainly on M3 or
M5. They are all the nets of lane 0 and all but two of lane 9, the 24 pins
at each end of every column's pin group. Their delays at SS, from the top's
port driven by a ``BUFx4_ASAP7_75t_L`` to the tile pin and without derate
(``make sample-net-layers``), are given in the following table.

=========== ===== ========================= ============== =================
Main layer  Nets  Port to spine buffer      Spine buffer   Port to tile pin
                  (worst / mean, ps)        (worst, ps)    (worst, ps)
=========== ===== ========================= ============== =================
M7          770   57.5 / 28.6               46.9           99.0
M5          102   66.7 / 49.5               50.1           112.4
M3          88    79.7 / 56.7               54.3           130.1
=========== ===== ========================= ============== =================

Derived from the layers used, the top's part of a sample's path to the tile pin
is therefore up to about 137 ps with the 5% late derate, against the 100 ps
(40, 30 and 30 ps) of the table above, and the slow spine buffer input slew on
every layer takes the buffer past its 30 ps. A sample on lanes 0 and 9 can
reach the tile pin at 537 ps, 37 ps after the tile's 500 ps budget. The tile's
budget stays at 500 ps, because its sample paths meet it by 207.0 ps at SS
(run 151), so that about 170 ps remain at the latest arrival. Flat timing sees
the real wires and the tile's real paths.

Flat timing of the top with every tile (``make flat-timing`` after run 153)
leaves these worst setup slacks through the tile pins at SS: 172.6 ps on the
samples, 82.6 ps on the register requests, 166.8 ps on the reset, 237.1 ps
on the read-back, 569.3 ps on the events and 85.8 ps on the scan pins
(``u_tile3``, whose chain ends across the die from the scan ports). Its
worst setup slack at SS is +31.77 ps. An earlier build (runs 79 and 82) read
-13.22 ps on the scan pins of ``u_tile7``, because in flat timing the mean
arrival that the budgets count from includes the tiles' registers, which the
top's own timing did not see. The top's setup repair has since met the
budgets of the inputs that reach tile registers 70 ps early (commit
469ee95). The skew terms are generous. The top's boundary registers arrive
26.4 ps before the tiles' at SS and 30.7 ps before them at FF, and the mean
arrivals of the eight tiles' boundary registers spread over 39.1 ps at SS
(``make clock-skew`` after run 153).

9.5 Power grid and IR shares
----------------------------

The workload is all eight channels at full scale on a 2.5 Gb/s PRBS with noise,
so thresholds chatter and every histogram updates each cycle. Power, and the
static IR drop that rests on it, is taken at both levels over the steady
traffic of the workload run, from the times ``steady_from_ns`` to
``steady_to_ns`` that the run prints. In the tile this window runs from 120
cycles after its clear to the freeze (289 to 1,669 ns of its 1,945 ns run), and
in the top from the arm with every tile locked to the clear of tile 0 (1,068 to
1,678 ns of 7,361 ns). Over the window the routed tile takes 8.934 mW at TT and
drops 0.355% on its worse rail (run 151). Over its window the die takes
75.3 mW at TT (run 153), which is about 108 mA at 0.70 V. The top's analysis
carries each tile at the 8.934 mW of the tile's own sign-off run of the same
build (run 151).

**Straps.** The bump pitch of 50 um per rail is the requirements'. Each 16 um
pad lands on four straps of its rail, 1.6 um wide with centres 2 um and 6 um
each side of the pad's centre, on M9 and on M8, so each rail has a group of
four straps every 50 um on both layers, interleaved with the other rail's at
25 um. VDD has 44 bumps and VSS 40 (section 8.3), so a bump carries about
2.4 mA on VDD and 2.7 mA on VSS on average. M7 carries a VDD and VSS pair of
0.544 um straps in each gap between the sample buses' lane groups, 36 over
the tiles and 3 in the channels, about every 11 um. These feed the tiles' M6
pins and the spine's M6 straps (0.288 um every 5.4 um) and M5 pairs. The
spine has an M5 pair under each M7 pair and one more on each side of every
tile's centre pin group, where the column's clock trunk buffer and the
register tree's buffers stand at the capture fence's east edge; without those, the rails there were fed from 8.4 and
8.6 um away and the top's VDD drop reached 1.727% of its 1.8% at those buffers
(run 97, record *uninterrupted make signoff from clean clones*). In the tile,
M6 pairs of 0.288 um repeat every 5.4 um (ten row pairs) above the 3 um pin
band, 15 per rail (run 150), and M5 pairs of 0.12 um repeat every 2.7 um or
closer in the gaps between pin groups. No cell of the tile is then more than
2.7 um from an M6 strap. The rails on M1 and M2 follow the rows.

**Shares.** The IR-drop limit is 3% per rail at 1.25 times the workload power.
Static drop scales with current, so at the workload power the two levels
share 3% / 1.25 = 2.4%, which is 16.8 mV of the 0.70 V at TT. The drops add at
a tile's cells: the top's from the bumps to the tile's M6 pins, and the tile's
from those pins to its cells. The tile takes 0.6% (4.2 mV), because its 13 mA
enter over 15 M6 pins per rail and travel only a few microns in its grid. The
top takes the other 1.8% (12.6 mV), because it carries the whole die's 108 mA
from the bumps over M9, M8 and M7. At 1.25 times the power the shares are
0.75% and 2.25%.

**Margins.** The tile drops 0.36% on VDD and 0.30% on VSS (run 151), about
three fifths of its share on VDD and half of it on VSS. The top drops 0.76% on
VDD and 0.87% on VSS (run 153), on VDD at the supply node of ``u_tile1`` and
on VSS at that of ``u_tile4``. It keeps about 1.0% of its share on VDD and
0.9% on VSS. At 1.25 times the power the two levels' worst drops add up to
1.39% on VDD and 1.46% on VSS of the 3%, a bound, since the two worst points
need not lie together. The worst point of the combined die map reaches that
bound on both rails, in ``u_tile1`` on VDD and in ``u_tile4`` on VSS, because
the top's worst drops lie at those tiles' supply nodes (``make ir-maps``
after runs 151 and 153).

10. RTL freeze
==============

The RTL is frozen at commit 859460f, which registered the histograms'
near-full flag and moved the reset of the hit counts onto their registers.
From then on an RTL change needs a reason from a report, a review finding or
a failing test, and its commit names that reason. The review findings of the
level tracker (design review, sections 3 and 4) were such reasons, and so was
the setup miss of the reset's paths to the clock gate enables, which the
units' own reset registers mended. The latest RTL change, the shared limit
converter of commit 1cb4619, answers the die area goals that the converter of
a5dd1c8 missed (section 9.1).
