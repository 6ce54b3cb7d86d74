.. ============================================================================
.. bench_cases_pass.rst -- run record, margin and sorting bench cases
.. ============================================================================

====================================================================
Run record: bench cases for the margins' hysteresis and the sortings
====================================================================

1. Cause
========

Two one-line faults of the level tracker passed every bench run of 6509837,
at both levels and with the tile built at ``BINS`` 24 and 40:

- the count of sortings in a row incremented by 0, so sortings are never
  limited to two in a row (specification 4.3, rule 5);
- the high margin computed as S - 2\ :sup:`s-1` + hysteresis_high, so a
  hysteresis that breaks the high margin keeps the lock.

No run reached either case. The line of four levels that shows the limit is
a model test only, and every bench run kept both hysteresis values at 8,
where the high margin's fault moves the boundary by 16 codes, far from the
levels the benches use.

2. Cases
========

The benches gained the cases below (cf364d6, with the repeated steps made
tasks in 49bb865). The RTL is unchanged.

==================== ==========================================================
Run                  Case
==================== ==========================================================
``tile:track_lock``  Levels 960 and 3008 at shift 7 give low - B = T - high
                     = 208 against half a bin of 64. Hysteresis 143 at both
                     margins keeps the lock for 40 cycles. 144 at the low and
                     then at the high margin alone turns events off in cycle
                     m + 2 and gives holding in m + 3, with no event from
                     input cycle m + 6, and 8 applied again locks a window
                     later.
``tile:track_start`` A line switches between levels 448/2496 and 960/3008
                     with ``DECAY`` 0 and ``LOCK_WINDOW`` 4095. Two sortings
                     follow, and the third waits. ``DECAY`` 7 written under
                     the count clears the levels from exactly cycle m + 7,
                     after which one more sorting follows and the next
                     waits. ``COMMAND.clear`` ends the run again. There are
                     7 clears in all, the state stays acquiring and no event
                     is marked.
``top:track_sort``   Channel 0 rests at 1088 with ``DECAY`` 0 and
                     ``LOCK_WINDOW`` 4095. Bursts of ten cycles at tops 2112
                     and 2880 sort twice, and a third burst leaves both
                     levels valid (``STATUS`` 0x03); after ``COMMAND.clear``
                     the same again. Read through the top's register port.
==================== ==========================================================

``make bins`` now runs every tile bench run, not only ``histogram``, at
``BINS`` 24, 32 and 40, and is part of ``make test``.

3. Results
==========

Each fault was planted in a copy of the RTL, and the benches built from it
with the flow's bench files:

================================ ================= ========================
Fault                            6509837's benches 49bb865's benches
================================ ================= ========================
sortings count + 0               every run passes  ``tile:track_start`` (5
                                                   errors) at ``BINS`` 24,
                                                   32 and 40;
                                                   ``top:track_sort`` (4)
high margin + hysteresis_high    every run passes  ``tile:track_lock`` (20
                                                   errors) at ``BINS`` 24,
                                                   32 and 40
================================ ================= ========================

.. code-block:: text

   ERROR cycle 306: sortings in cycles 31 and 198: a third in cycle 223
   ERROR cycle 1410: hysteresis 00900808 applied in cycle 1370: events off in cycle -1, holding in cycle -1, expected 1372 and 1373
   ERROR cycle 1398: tile 0 STATUS while the third sorting waits at 0102 reads 00000002, expected 00000003

On the RTL every run passes: ``make bins`` 36 of 36, and ``track_lock``
takes 8,003 cycles (7,533 before) and ``track_start`` 2,156 (1,365) of the
20,000-cycle watchdog; ``top:track_sort`` takes 3,091 cycles.

Runs 157 and 158 (``make bench`` on cf364d6) passed lock, design, bench,
mutants and coverage at both levels. Then ``make signoff-top THREADS=8``
ran in a fresh clone of 0557323 with an empty ``build/`` (runs 159 to
163; 49bb865, which changes the tile's bench alone, was pulled in after the
tile's sign-off, and run 161 judged the tile's bench on it):

==== ============ ============================================================
Run  Level        Result
==== ============ ============================================================
159  channel_tile flow to GDS and views: 47,698 cells, +30.9 ps and +9.2 ps
                  after the ECO stage, 647 hold cells at the clock tree
                  stage, all as in run 150
160  channel_tile SIGNOFF PASS, figures equal to run 151 and to
                  ``runs/signoff.csv`` (setup +30.9 ps, hold +9.2 ps at FF,
                  8.934 mW, IR VDD 0.355% and VSS 0.301%), mutants 30 of 30
                  and 20 of 20
161  channel_tile ``--only bench,gatesim,mutants,coverage`` on 49bb865: all
                  four passed, gate-level runs on the synthesized and final
                  netlists from three random starts and all ones
162  trigger_top  flow to GDS on run 159's views: 9,208 cells, +80.6 ps and
                  +16.2 ps, 252 hold buffers at the ECO stage, all as in run
                  152
163  trigger_top  SIGNOFF PASS, figures equal to run 153 and to
                  ``runs/signoff.csv`` (setup +76.4 ps, hold +18.3 ps at FF,
                  75.33 mW, IR VDD 0.756% and VSS 0.868%), eleven bench runs
                  passing on RTL and both netlists, mutants 29 of 30 and 19
                  of 20 (the two survivors of run 153)
==== ============ ============================================================

4. Not checked
==============

The project's own checks, the release runs and ``make handoff`` were not run
on this build, since no stage's input changed after runs 150 to 156. The
cases leave out sortings in holding, runs of sortings ended by lock, a
re-centring or a loss of lock, and the margin at shift 0. The top's case
reads end states 60 to 300 cycles after each burst.
