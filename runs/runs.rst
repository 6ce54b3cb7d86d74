.. ============================================================================
.. runs.rst -- table of the implementation runs
.. ============================================================================

====================
Implementation runs
====================

1. Runs
=======

Every run below was made at full size on the RTL of the day, with ``make``
from the repository's root on 8 threads. Timing is at SS (0.63 V, 100 C) in
mode ``func`` with ideal clocks, 5% OCV derates early and late on cells and
nets, and 30 ps setup and 8 ps hold uncertainty. Hold is shown before the
clock tree and hold repair. Overflow is the global router's total after
placement on the level's signal layers. DRC counts ``check_placement``
violations, since no level is routed yet. Area is the standard cell area and
cells exclude taps and end caps. The table lists every run that decided
something, failed ones too.

==== ============ ============================= ========= ========= ======== ======== ===== ======== ========
Run  Level        Stage reached                 WNS (ps)  TNS (ps)  Hold     Overflow DRC   Area     Cells
                                                                    (ps)                      (um2)
==== ============ ============================= ========= ========= ======== ======== ===== ======== ========
1    channel_tile synthesis, ``dfflibmap``      --        --        --       --       --    5,630.9  50,312
2    channel_tile synthesis, ``flop_map.v``     --        --        --       --       --    5,552.9  48,416
3    channel_tile global placement, failed in   --        --        --       --       --    --       --
                  scan stitching (name lookup)
4    channel_tile global placement, failed in   --        --        --       --       --    --       --
                  the supply check
5    channel_tile global placement, failed in   --        --        --       --       --    --       --
                  the grid check
6    channel_tile placement, plain global       -9.0      -51.7     -9.0     0        0     5,223.9  43,540
                  placement
7    channel_tile placement, timing-driven      +0.4      0.0       -9.0     0        0     5,209.2  43,867
8    trigger_top  global placement, failed in   --        --        --       --       --    --       --
                  the unconstrained endpoint
                  check
9    trigger_top  placement                     +103.9    0.0       +1.8     0        0     946.4    7,518
10   channel_tile placement, cells named by     +0.4      0.0       -9.0     0        0     5,195.9  43,723
                  unit
11   trigger_top  placement                     +113.8    0.0       +2.8     0        0     946.0    7,494
==== ============ ============================= ========= ========= ======== ======== ===== ======== ========

Runs 1 and 2 are of the first RTL (``BINS`` = 32), runs 3 to 11 of the
second (``BINS`` = 24), which is 43,191 cells at synthesis. The top's area
and cells are its own, without the eight tiles.

2. Records
==========

The runs that decided something have their own records:

- ``tile_synth_flop_inversion.rst``: flops mapped with the inversion on D
  (runs 1 and 2).
- ``tile_global_checks.rst``: supply and grid checks after global placement
  (runs 4 and 5).
- ``tile_place_timing_driven.rst``: timing-driven global placement kept
  (runs 6 and 7).
- ``top_reset_endpoints.rst``: reset synchronizer endpoints bounded by
  ``set_max_delay`` alone (runs 8 and 9).
- ``top_capture_regions.rst``: S1 capture registers held beside their tiles
  (runs 11 and 12).

3. Pictures
===========

``channel_tile_place.png`` and ``trigger_top_place.png`` show the placed
levels with each unit's cells in its own colour and the M6 straps.
