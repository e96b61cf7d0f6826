Eviction fix, slice pins on M4 and a new pass of both levels
=============================================================

Runs slice-rt-3b and top-rt-4 left four things open that needed a new layout: the slice bench run ``rates_walker`` (0.4831 events per cycle against 0.5), the top's ``macros`` check on the extended slice pins, the ``levels`` check behind both, and flat timing at SS. This round changes the slice RTL and its pins, rebuilds the slice from synthesis (run slice-rt-4) and the top from synthesis on its views (run top-rt-5).

Eviction
--------

A helper build of the bench counted, over the 1,397 measured cycles of ``rates_walker`` in slice 1, why the event at the queue head waited. Bank 0 was idle in 724 of those cycles, so bank bandwidth was not the limit. The cache was: no way was free in 579 cycles and two were free in 21. The victim proposal is registered from the ways that were valid a cycle earlier, so the proposal after an eviction named the way just evicted, and 627 cycles proposed an already free way. Evictions came every second cycle at most, and fills with them.

Commit c2a9b9a leaves the way proposed in one cycle out of the next proposal (one more input to the OR that forms ``held``). The fill order is unchanged.

=========================================  ============  ============
figure                                     slice-rt-3b   c2a9b9a
=========================================  ============  ============
``event_rate_one_bank_misses_walker``      0.4831        0.8705
``event_rate_one_bank_misses``             0.5660        0.9900
evictions in the window (slice 1)          728           992
every other bench figure                   -             unchanged
=========================================  ============  ============

Slice pins
----------

The router found no access to the mirrored slices' M4 pins, which sat 8 nm off the top's tracks, nor to the R0 slices' clock pin, whose x origin was not a multiple of the M5 pitch. A mirrored copy puts a pin at its origin plus its height less the pin's own offset, so it keeps a layer on track only if its origin is 2 x offset - height modulo the pitch. For M4 (0.012 um in 0.048 um) and M6 (0.016 um in 0.064 um) those conditions differ by 8 nm modulo 16 nm, so no origin serves both.

The slice's signal pins are now on M4 only (commit 62767b8), the slices' x origins are multiples of 0.432 um, and a mirrored slice sits at 0.024 um less its height modulo 0.048 um. The floorplan stops if any slice pin is off track (seen to fail: 986 pins off track with the mirror offset changed). OpenROAD's ``pin_access`` on a trial top floorplan with the new abstract completed for all 1,476 pins. On the floorplan of top-rt-4 it stopped at once:

::

   [ERROR DRT-0073] No access point for u_slice0/scan_out[0] (qpe_slice).
   [ERROR DRT-0073] No access point for u_slice1/core_clk (qpe_slice).

The route stage no longer extends the slice pins, and the ECO and final stages lose their patch handling.

Slice back end
--------------

Synthesis through global route ran as before (7_grt: WNS -14.5 ps at SS). The ECO's setup round took WNS to +1.4 ps on the route stage's extraction, and its hold rounds placed 396 hold buffers. Routing only the touched nets then failed twice:

::

   [ERROR DRT-1231] Pin u_post_ingress.u_queue.entry\[283\]$_DFF_P_/SE does not have access point
   eco: u_post_ingress.u_queue.entry\[283\]$_DFF_P_/SE has no access, net net6755 is routed again (attempt 1)
   eco: u_record_pool.g_bank\[3\].u_wrid_buffer.entry\[125\]$_DFF_P_/SE has no access, net net6707 is routed again (attempt 2)

The third attempt ran to the end but kept 732 violations (358 shorts, 220 end-of-line keep-outs), and the final stage took the layout on. The ECO now routes every signal net again from a new global route, which ended with 0 violations after seven passes, and it stops if any violation is left. ``flow/eco_route.tcl`` keeps the retry on DRT-1231 for the ECO and fix stages of both levels.

The full route moved timing away from the ECO's estimate:

============================  ==========  ==========
figure                        8_eco est.  final
============================  ==========  ==========
setup, SS                     +1.4 ps     -16.2 ps
hold, FF                      +5.3 ps     -6.9 ps
============================  ==========  ==========

A trial fix stage on the ECO's database swapped 310 cells to LVT (setup +11.4 ps) but the faster paths then needed 292 hold buffers, and hold stayed at -7.3 ps at FF on a context bank's address pin whose setup keeps only 31.6 ps. Its detailed route was stopped at 47 violations, and the stage is not part of the flow.

``signoff run signoff/qpe_slice.toml --record`` on this layout (run slice-rt-4):

=========================  ==============  ================================
figure                     slice-rt-3      slice-rt-4
=========================  ==============  ================================
bench                      12 runs pass    12 runs pass
coverage                   not run         735 of 735 lines, 348 of 348 branches
mutants (all, control)     not run         23 of 30, 17 of 20
setup, SS func             +2.5 ps         -16.2 ps (16 endpoints)
hold, worst                +4.6 ps         -8.1 ps (shift, FF); func FF -6.9 ps
port skew, SS              53.2 ps         90.7 ps (13 of 3,314 over 59.9)
slew                       pass            4 pins at 345.3 ps (limit 320)
clock slew                 44.8 ps         41.5 ps
utilization                54.3%           54.4%
cells                      38,950          38,860 (96.0% RVT)
power (TT, workload)       47.3 mW         47.4 mW
IR drop                    0.65%           0.67%
DRC, LVS                   clean           clean
=========================  ==============  ================================

Gate-level simulation, equivalence, crossings, routing, grid and DRC pass. The misses are listed in ``signoff/pending``. The layout regressed on timing against slice-rt-3 and needs a fix stage that keeps hold and setup together, which this round did not reach.

Slice timing views
------------------

Flat timing of top-rt-4 failed at SS by 63.3 ps of setup into the slices. Writing the SS view from the same SDC with and without its ``set_timing_derate`` lines gave byte-identical checks, so ``write_timing_model`` leaves the derates out. The checks are scalars at the ideal input slew. At 110 ps of input slew the setup of ``rsp_valid`` rose from 538.8 to 575.5 ps.

``scripts/view_margins.py`` writes views from two models (ideal and 120 ps input slew) with 5% of the input delay and insertion on every check (seen to fail on a constraint table). A max_transition on the view's inputs stopped the top's timing-driven placement:

::

   [CRITICAL RSZ-2008] buffering pin _6261_/Y: wire step options empty

A trial top on the margined views of slice-rt-3 (work tree, floorplan to global route, 4 threads) gave:

======================  ==========  ==========
figure                  top-rt-4    trial
======================  ==========  ==========
WNS after the tree      +1.7 ps     -53.8 ps (``u_slice0/rsp_valid``)
WNS at global route     +2.9 ps     -112.6 ps (``slice_reset_n`` to ``u_slice0/core_rst_n``)
======================  ==========  ==========

The reset reaches all four slices from one register over about 250 um, and its setup and hold window at a slice pin is 272 ps at SS. Hold at FF on the nearest slice put three buffers on the shared trunk. The margined views are therefore off in the release (``VIEW_SLEW`` and ``VIEW_DERATE`` in ``flow/handoff.mk``), and the response queue's valid register leads its column by 70 ps.

Flat timing counted the slices' registers into the mean clock arrival that the top's port budgets count from. Sign-off leaves blocks out of that mean, so the flat script's port budgets were about 100 ps earlier, and ``scan_in[16]`` failed hold by 45.3 ps in shift mode. With the slices and SRAMs left out, on the data of top-rt-4, that path is gone and func and shift both read -22.0 ps of hold, on slice outputs into ``counter_word``.

A flow-only hold uncertainty of 38 ps (30 ps more than the SDC's 8) on the 1,890 top registers that capture slice outputs, meant for the views' single clock-to-output delay, stopped the top's tree stage:

::

   [INFO RSZ-0046] Found 1547 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2718 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

It was taken out again before run top-rt-5.

Top on the new slice
--------------------

Run top-rt-5 took the top from synthesis over the plain views of slice-rt-4. The floorplan put all 494 pins of the four slices on track. Placement put ``counter_word[27]`` into a channel mouth 1 um east of the west column, which stopped the tree stage (``cts: counter_word\[27\]$_DFF_P_ lies between the columns``). A register within 20 um of a column now joins that column's branch. The tree stage then ended at +6.7 ps of setup and +9.7 ps of hold at FF. Global route took all 30 of its extra iterations and stopped:

::

   M3              775205        191073           24.65%             0 /  1 / 28
   M4              590601         47690            8.07%             2 /  0 /  4
   M5              587072        103529           17.63%             0 /  2 / 39
   M7              404565         33826            8.36%             0 /  1 / 26
   Total          3417234        456542           13.36%             2 /  4 / 97
   [ERROR GRT-0116] Global routing finished with congestion.

Run top-rt-4 needed 22 extra iterations on the same grid. The overflow sits in the west column between the error record's SRAM and the slices (x 12 to 33 um, y 82 to 108 um), on the nets that carry the slice inputs to all four slices (``slice_post_data``, ``slice_evt_data``) and the response queue's clocks. With every slice pin on M4, the pins of a slice edge now take twice the M4 tracks they took before, and their access comes through the same gcells. A global route of the tree stage's database with a layer adjustment of 0.20 in place of 0.25 (run top-rt-5b) ended without overflow after 12 extra iterations, and ``flow/grt_top.tcl`` now uses 0.20. Its repair then left the slice reset 108.7 ps short at SS:

::

       final |       0 |      16 |            0 |    +0.1% |  -5.373 |  -5.373 | u_slice1/core_rst_n

   Startpoint: slice_reset_n$_DFF_P_
   Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
     35.9  792.1 v hold4486/Y (BUFx2_ASAP7_75t_R)
     29.0  821.1 v hold3229/Y (BUFx2_ASAP7_75t_R)
     34.7  855.8 v hold4487/Y (BUFx2_ASAP7_75t_R)
    116.4 1015.1 ^ hold5724/Y (BUFx2_ASAP7_75t_R)
    118.5 1133.6 ^ u_slice0/core_rst_n (qpe_slice)
          -108.7   slack (VIOLATED)

The first line is the hold repair's last line (at FF), and the path is the worst setup path at SS after it.

The new slice's ``core_rst_n`` needs 245.4 ps of hold at SS and 146.8 ps at FF in its plain view, against 219.4 and 125.7 ps for slice-rt-3, while its setup stayed at about 566 ps at SS. The window at a slice pin is about 30 ps narrower, and hold repair at FF on the nearest slice again put buffers on the trunk that all four slices share. The route stage's entry check (-50 ps) would stop there. A register on ``core_rst_n`` inside each slice, next to its pin, or one reset register for each slice at the top, would widen the window. No routed top, sign-off run or flat timing exists for slice-rt-4 yet.

