Sizing parameter RECORDS
========================

The specification plans 1,024 records per slice and accepts 512 after trial synthesis, whichever lies nearer 22,000 placed cells per slice. Both were synthesized on the same RTL (the 512 run in a scratch copy with the default changed, never in the committed flow).

=========  ======================  ======================  ================
RECORDS    cells after synthesis   placed standard cells   vs. 22,000
=========  ======================  ======================  ================
1,024      31,763                  34,018                  +55%
512        26,465                  about 28,350 (scaled)   about +29%
=========  ======================  ======================  ================

512 lies nearer the estimate. We keep 1,024 because the throughput target fails at 512. The testbench on a scratch copy with RECORDS = 512 (``signoff run ... --only bench``) gave:

::

   bench_post_rate_one_pair=0.7837 bench_post_rate_two_pairs_one_bank=0.7056

At 512 records each slice has two link banks. One busy pair needs a new link word, an old-tail update and a walker read every cycle, which two banks cannot serve, so posts to one pair fall to 0.78 per cycle against the required one per cycle. The flush and races runs also failed there, because their traffic needs 1,024 records in one slice. The size check allows 1.5 times the locked plan of 44,000 cells, so 1,024 stays well inside it. The difference from the 22,000-cell estimate (+55% placed) is reported here and in the README, and neither size pads nor cuts function.
