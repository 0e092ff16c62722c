# Parquetry-ULC

Parquetry-ULC is the noise-weighted uplink combiner of a shared-cell fronthaul multiplexer, in ASAP7 at a 1.10592 GHz core clock. Four lane partitions (`ulc_lane`) each take one radio unit's 25GBASE-R stream, bring it into core_clk through an elastic buffer, parse the eCPRI-carried O-RAN U-plane sections, expand the 9-bit BFP IQ, measure per-PRB noise and weight every RE. The top (`ulc_top`) aligns the four streams in a deskew pool of eight SRAMs, sums them per eAxC and PRB, recompresses to 9-bit BFP for the DU-facing MAC and keeps the noise estimates in eight more SRAMs.

![routed top](doc/img/ulc_top_routed.png)

The design is **signed off** at commit 2f3a119, which keeps every stamp and lag that the deskew pool compares within 16,384 cycles of its claim, lets a lane without a lag claim its first section at the head as an entry insert, retires an insert once every lane has joined it, and widens the top's die by an interface band of 41.04 um: `signoff run` gave SIGNOFF PASS at `ulc_lane` (27 checks) and at `ulc_top` (29 checks, goals included), each with the specification's limits compared, and `make own-checks` gave OWN CHECKS PASS (sign-off run pool-6, run record pool-6). Every figure in the table below comes from these runs and the layouts they judged: lane run 21 and the top's layout pool-6d, built from synthesis. Release 1.0 (b2f708f, run record top-10) is the last commit signed off with `--release`. Open items stand in `signoff/pending` (empty) and under Open work below.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, 27 checks, both modes, SS, TT and FF, with the specification's limits compared | sign-off run pool-6 |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks, goals included, with the specification's limits compared | sign-off run pool-6 |
| core_clk setup, lane, SS, extracted | no miss | +23.8 ps | sign-off run pool-6 |
| core_clk setup, top, SS | no miss | +46.5 ps (`tail_ptr` to `read_valid` in the pool's tail) (+43.8 ps in the flow's timing) | sign-off run pool-6 |
| hold, worst mode and corner | no miss | lane +8.0 ps; top +10.3 ps (both modes, FF) | sign-off run pool-6 |
| top detailed route | no violation | 0 (router), DRC 0 on 258 rules, LVS passes | sign-off run pool-6 |
| IR drop | at most 1% lane, 2% top | lane 0.20%; top 1.24% (VSS; VDD 0.92%) | sign-off run pool-6 |
| power, workload at TT | reported | top 147.2 mW with four lanes at 7.5 mW each | sign-off run pool-6 |
| combined RE rate | at least 734 MRE/s | 1,221.1 | sign-off run pool-6 |
| testbench on RTL | every run passes | 12 of 12 at both levels, and on the top's synthesized and routed netlists from four start states; the 54 directed runs of the extra benches pass in the coverage check, and `header_claim_pair` passes in the own checks | sign-off run pool-6 and its own checks |
| coverage, lines and branches | 90% | lane 99.8% and 99.4%; top 98.2% and 97.6% (96.5% and 95.2% by the twelve runs alone) | sign-off run pool-6 |
| mutants, all modules / control | 26 of 30, 14 of 20 | lane 27 of 30, 16 of 20; top 28 of 30, 18 of 20 | sign-off run pool-6 |
| lane cells | about 26,000 | 24,368 synthesized, `EB_DEPTH` 16 | sign-off run pool-6 |
| top cells of its own | 138,000 set (twice the frozen RTL's synthesis; 16,000 planned), at most 1.5 times that | 88,909 (sign-off size check, buffers and ties aside) | sign-off run pool-6 |
| outline | top die from its placed area at 52% (locked again at the next RTL freeze), lane 7,800 um2 | top 434.16 x 239.22 um, 103,860 um2; lane 72.144 x 108 um, 7,791.6 um2 | sign-off run pool-6 |
| utilization, placed | lanes 58%, top 52%, each within 1 point | lane 57.6%; top 51.6% | own checks of sign-off run pool-6 |
| lane channels | at most 12 um | 11.664 um | own checks of sign-off run pool-6 |
| insertion delay, flat | at most 600 ps | core_clk 455.3 ps (TT 335.4, FF 264.6); rx_clk up to 249.6 ps (SS) | own checks of sign-off run pool-6 |
| skew, flat across both levels | core_clk 100 ps with the SRAM pins, rx_clk 80 ps | core_clk 68.0 ps with the SRAM pins; rx_clk up to 23.0 ps | own checks of sign-off run pool-6 |
| pointer buses, delay and spread | 700 / 150 ps | write 280.4 / 100.9 ps, read 221.9 / 105.8 ps (SS) | own checks of sign-off run pool-6 |
| flat timing, func | no miss | met: core_clk setup +21.0 ps at SS, hold +7.3 ps at FF; ring_clk hold +9.0 ps at FF; every clock and corner met | own checks of sign-off run pool-6 |
| flat timing, shift | no miss | met: hold SS +25.2 ps, TT +15.7 ps, FF +8.9 ps | own checks of sign-off run pool-6 |
| SLVT share | at most 32% of cells | top 23.9% (28,194 of 117,775 cells); lane 5.8%; whole design 14.6% | own checks of sign-off run pool-6 |
| combine latency | at most 32 cycles | 28 (mean 22.5 over 566 PRBs) | own checks of sign-off run pool-6 |
| tracker bound | at most 12 cycles | 7 (weight), 6 (update) | own checks of sign-off run pool-6 |
| scan shift through every chain | every chain | lane 3 chains, 6,346 flops; top 14 chains, 41,266 flops; pass with every raw reset changing at random on each shift cycle, and each fails with one link cut | own checks of sign-off run pool-6 |
| four-state run after reset | no unknown control output | pass, 19,569 core cycles | own checks of sign-off run pool-6 |
| no slip at ±100 ppm, 2.7 us spread | no dropped, repeated or lost word or PRB | six runs, all counts 0; elastic buffers at most 1 word (writer's count 3); pool at most 1,143 of 2,048 words | no-slip-1, own checks of sign-off run pool-6 |
| useful skew | at most 60 ps, tracker SRAM loop only | none used (the plan gives the reason) | plan, Clock trees |

Sign-off run pool-6 ran the steps of `make signoff` one at a time on the main checkout, with the specification's limits beside it. The lane's layout is lane run 21, built from synthesis at 7b25626 and signed off again with `--record` on the final RTL (the lane's sign-off reads the pool's RTL through the bench). The top's layout is trial layout pool-6d, built from synthesis in a worktree on the tree of 2f3a119 and taken over as its content-stamped build; the hand-off, the top's sign-off with `--record`, which wrote its changed figures to `runs/signoff.csv`, and `make own-checks` ran at 2f3a119. A miss of sign-off would stand in `signoff/pending` with its figure and cause, and that list is empty. Runs are listed in `runs/runs.csv`, with a record of each run that decided something in `runs/` (this outline's first closure in `runs/top-7.rst`, the shift-mode fixes in `runs/top-8.rst`, the setup trials and the routed repair in `runs/top-9.rst`, the flipped SRAMs, the scan_clk chains and release 1.0's sign-off in `runs/top-10.rst`, the no-slip runs in `runs/no-slip-1.rst`, the first catch-up walk's trial layouts in `runs/walk-1.rst` to `runs/walk-3.rst` and its directed runs in `runs/verification-2.rst`, the word buffer's order in `runs/buffer-1.rst`, the layouts after the pool and parser mends in `runs/fix-1.rst`, the walk and inserts in `runs/pool-2.rst`, the revised head claims and the threshold recovery in `runs/pool-3.rst`, the placement races, the walk step, the header lookahead and the placement density in `runs/pool-4.rst`, the header stamps and the insert list's declaration in `runs/pool-5.rst`, and the stamp and lag lifetimes, entry inserts, the lane's wider shift skew and the trial layouts of this sign-off in `runs/pool-6.rst`).

## RTL freeze

The RTL is frozen as of a2acc49. Eight changes have been made since, each for failures found in verification, with directed runs that fail without them: the deskew pool's header-claim fix (`header_claim`, `header_claim_gap`, `header_claim_wait`), the pool lane word buffer's order (`buffer_overflow` and its three seeds, run record buffer-1), and the mends found in verification of release 1.0. The last refuse at the pool's head a section already sent (`sent_twice`, `late_lane`, `late_lane_short_age`, `claimed_time_forgotten`), let a lane claim at the head with a section later than every time claimed for its eAxC (`leader_lost_section`, `lane_enters_ahead`, `lane_returns_ahead`), drop a lane's cached header once the tail has freed its section (`cache_wrap`) and end a skipped section cut short at once in the lane's unpacker (`skipped_cut`). The fourth adds the pool's walk, by which a lane that lost sections catches up (`lost_frame`, `lost_frames`, `loss`), and its inserts, by which the lagging lanes send a section lost on the leading link (`leader_loss`). The fifth revises the pool's head claims: a lane whose search passed sections claims at the head only with its next descriptor, times refuse a claim only for a lane whose position the tail has moved or that has just entered, a search that outgrew its word buffer claims nothing, and a walking lane compares the section at its position with each new descriptor (`lagging_at_head`, `lagging_walk_at_head`, `corrupt_frame_id`, `paused_stream`, `leader_rx_reset`, `late_lane_one_time`). The sixth, in the pool lane only, places a lane found in the cycle of its next descriptor after that section, keeps the last word of a section placed a beat before its end, asks for a walk's next header in the cycle of its compare, and keeps the headers of the lane's position and the three sections after it at hand (`lost_frame_backpressure`, `buffer_overflow_ppm`). The seventh gives every pool header a stamp of the claiming lane's timing and every lane a lag behind it, so that a lane whose search finds nothing inserts a section lost on the leading link and claims at the head only where it is level or ahead; it also makes an entering lane claim only sections that cannot be in the pool, sends a lane ahead of the last claim straight to the head, marks the first claims of a lane that comes back ahead, and takes the pool's choice among the lanes' claims from registers (`entering_lane_repeat`, `leader_loss_two`, `leader_loss_pair_stream`, `leader_loss_near`, `leader_reset_gap`, `leader_reset_start`, `leader_lost_frame_backpressure` with two seeds, `leader_loss_interleaved`). The eighth keeps every stamp and lag that the pool compares within 16,384 cycles of its claim, with an old pool in which no stamp counts while the MAC holds a section that long, lets a lane without a lag claim its first section at the head as an entry insert, and retires an insert once every lane has joined it (`pause_after_burst`, `pause_after_burst_drift`, `pause_after_stall`, `entering_behind_loss`, `leader_lost_long_frame`, `drift_pause_loss` with three seeds). The lane is 72.144 by 108 um and the top's die 434.16 by 239.22 um, as `doc/plan.rst` derives them; the top's outline goal is locked again at the next RTL freeze. A later RTL change needs a reason from a report, a review or a failing test.

## Open work

- The flipped deskew SRAMs stand 0.024 um off the 0.432 by 2.16 um grid, because their pins would otherwise lie half an M4 pitch off the tracks.
- The routed repair may change the clock tree a little where a miss is under 4% of the period. That every net that reaches a clock pin keeps its driver and loads across the ECO was compared for top-10g only (788 nets, run record top-10), not for fix-1e, pool-2d, pool-3c, pool-4h, pool-5i or pool-6d.
- A section lost on the leading link is inserted by the lagging lanes where a compare or the last claim at the head is stamped later than the descriptor's expected stamp, or where a compare shows a later section of its eAxC (review row S2). An insert leaves the pool's list of four once every expected lane has inserted or joined it or passed its anchor, so a frame of seven sections lost on the leading link is inserted whole (`leader_lost_long_frame`). A further section lost while four inserts are still to be joined is refused at the lanes that meet the full list, which needs lagging lanes spread so far apart that the first of them inserts a fifth section before the last has joined the first insert; no run makes this case. A copy whose key was corrupted can be inserted and sent on its own, unless its time was corrupted to an earlier one.
- A lane whose descriptor is expected later than the last claim at the head goes there at once, so a lane that lost sections while it led is placed again by its first section after them (`leader_lost_frame_backpressure`, no drops). A lagging lane that lost sections walks and is placed again by its k-th section, k = ceil((d + 4) W / (T - W)) + 1, which the bench asserts in `lost_frame`, `lost_frames`, `loss` and `lost_frame_backpressure` with W = 6 (review row S3). A walk step takes 5 cycles with the pipes free, and its mean was 5.2 to 5.5 cycles in those runs (run record pool-4). A bounded model check of the pipes found reads up to 16 cycles apart with one lane walking in congested pipes, above a one-PRB section's 12.4 cycles, so no worst-case bound is proven (plan, section Deskew pool: walk and inserts). No run walks two lanes at once.
- The head-claim rules leave these cases, which the interface specification states (section Deskew pool). A section that a link repeats after more than four others is sent again at the leading lane, unless it is the last section claimed with the latest time of its eAxC. A lane without a lag makes one entry insert and then claims at the head with lag 0, so a lane that enters behind the leading link while that link loses two sections in a row is taken as ahead with its second one (found by reasoning; no run makes this case). An insert whose inserting lane stood at an earlier insert can leave the list before a lane placed in that earlier insert has joined it (found by reasoning in the model; no run makes this case). Stamps hold while a lane's lag changes by less than 8 cycles between its placements: a link that falls further behind at once (as in `late_lane_same_time`) counts as ahead, goes to the head and is refused there only by the time and key checks. A search whose word buffer holds five words claims nothing, so a lane that comes back ahead of the others can drop its first sections, which the others then insert (`leader_rx_reset`, `leader_reset_gap`). The latest claimed time is forgotten after 65,536 core cycles without a claim, so a lane later than that can send a section again. The frameId wrap from 255 to 0 is tested in the model's unit tests only.
- The pool compares keys without rb, although the interface specification lists rb in the key (found by reading; the release does the same, and no run has two sections that differ only in rb).
- A pool lane's word buffer of six slots can still overflow in legal traffic through the pipe order. A bounded model check of the four pipes with four lanes modelled from the lane's count and offer registers lost a word 11 cycles from idle: a tail read in the cycle in which the lane reaches three words starts a run of delayed writes into its bank, and a nearly full lane nearer the tail then goes first. Seven or eight slots, three other rank orders, and results always written in their cycle with round-robin or oldest-first order among nearly full lanes fail the same way (run records pool-2 and pool-4). A search after a lost frame no longer fills the buffer, since the header lookahead keeps the four compares' headers at hand, and all 600 seeds of the `buffer_overflow_ppm` traffic pass; seed 506, which lost a word through the pipe order on the earlier RTL, passes only because its lanes now meet the pipes at other cycles. The lane then sits out the rest of its section and counts it in `SECTION_DROPS`. The model check ran from a scratch folder and is not in the repository. No bound on a data word's wait has been derived from the pipes' order, and the layout run pool-6 did not attempt one, so this item stays open. The sit-out of a placed lane is reached by no bench run, and where the lane that sits out leads, the rest of its head section is sent as zeros for every lane.
- The Murphi models (`make model`) check the look-ahead rules without the reserve step, the head-claim rules by time, the walk and the inserts; the reserve step, the position after a sat-out section and the claim rules are checked by the directed runs only. The directed run `header_claim_pair` makes two lanes claim at the head in the cycle in which a reservation is made, which only `scripts/sim_claim_pair.sh` can show, because the sign-off bench may not reach inside the design. Three paths of the position fix are not reached by any run.
- The reference model follows the pool's stamps and lags with their lifetimes, the old pool, entry marks and entry inserts, the jump and the inserts with their retirement, but leaves out the lanes' header caches, lookahead and word buffers, so it has no search that outgrows the buffer or meets its five-word claim limit, and it takes a claim in the cycle of the decision where the RTL asks a cycle later (inside the timing that the generator leaves open). It places a walking lane at its bound at the latest rather than following its reads, takes the last ring entry as the open head section, and keeps a walk waiting at the head after an insert where the RTL ends it. The generator refuses a case whose outcome hangs on timing that the specification leaves open; `entering_lane_repeat`, `leader_loss_pair_stream`, `entering_behind_loss` and `drift_pause_loss +seed=224` are written with its debugging switch `GEN_CASES_UNCHECKED`, because all of their timing readings meet the requirement but differ in order or in an entering lane's optional adds. The model cannot hold sections with `mac_ready`, so it never makes the pool old; its unit tests reach that rule with an age limit beyond the register's range.
- Parser cases that the model and the RTL settle differently, or that no run reaches: a frame cut in a section's last four bytes, where the four FCS bytes complete the section and the lane counts no truncation while the model counts one; an eCPRI payload size that ends inside a section, which the RTL fills with zeros and the model reads on; frames less than 9 bytes apart, which the model never writes; and a frame whose bytes end inside its first section header, which the lane counts as received with no section and no drop. A write lost to a full elastic buffer is counted in `EB_OVERFLOWS` only inside a frame or at a start word.
- Mutants survive at both levels (top 28 of 30, lane 27 of 30; 18 and 16 of 20 in control logic). At the top, 5 (the noise meter's guard) and 16 (the weighting's zero beats), and in control logic 95 (a placed lane's sit-out on a full word buffer) and 104 (a pool lane's lookahead read while its position is behind the tail); at the lane, 10, 23 and 30, and in control logic 99, 106, 107 and 109 (sign-off run pool-6, the same as in pool-5). The integration notes list them; each needs a better test.
- The top takes 88,909 cells of its own (sign-off size check of sign-off run pool-6) against the 16,000 planned, most of them in the deskew pool. The mends after release 1.0 took the synthesized top from 67,418 to 76,619 cells, most of it in the head-claim checks, which compare each lane's key twice with the four keys sent and with its eAxC's latest claimed time and key (run record fix-1), the walk and the inserts to 80,479 (sign-off run pool-2), the revised head claims to 80,777 (sign-off run pool-3), the lanes' header lookahead and early walk read to 87,952 (sign-off run pool-4), the header stamps with the removal of the check of each lane's incoming key to 84,215 (sign-off run pool-5), and the stamp and lag lifetimes and the entry inserts to 90,182 (sign-off run pool-6).
- The lane's shift-mode hold repair reads the top's pin skew from a flow-only file (`flow/ulc_lane/shift_skew.sdc`), since sign-off does not take a source latency on a port; the lane's own shift constraints take its three clock pins as one clock, and only flat timing checks the two levels together. The file allows 55 ps between the rx_clk and core_clk pins, whose legs the top matches lane by lane, and lets the ring_clk pin come up to 100 ps early, because one ring_clk leg serves all four lanes and is matched on their mean (layout pool-5i brought lane 1's pins 83 ps apart and missed flat shift hold by 20.6 ps at FF). Flat shift hold is met at +8.9 ps at FF on layout pool-6d. The functional ring_clk hold miss of pool-5i at the top's ring node (-8.4 ps at FF) did not recur on the layouts since, and its cause was not traced.
- `make flow-check-ulc_top`, the CI gate's script run on the placed top (not part of CI), passes in functional mode and with every macro orientation of the floorplan, but fails in shift mode on 7 unconstrained endpoints: the D pins of the top's core reset copies (`lane_core_rst`, `node_core_rst`, `output_core_rst`, `pool_core_rst`), whose only paths come from the raw reset through the synchronizer's bypass, which the shift constraints make false. Sign-off's constrained check passes. Whether release 1.0 failed the same way was not run.
- In shift mode the raw resets have no hold check and their paths through the synchronizers' bypass are false; the scan shift simulation, which changes them at random on every shift cycle, is what shows that shift does not depend on them. No mode constrains them for capture.
- The floorplan check's scan chain trace follows at most 16 buffers or inverters from a flop to the next one's SI. On the placed top of pool-4h (not checked on pool-5i or pool-6d) one SI hangs 18 deep in the buffer tree of a `head_word` bit, so `make check-floorplan-ulc_top` (not part of CI or the own checks) reports chain 12 as stopping after 6,233 flops; every SI traces back through buffers to a flop, and the scan shift simulation of the own checks passes all 14 chains.
- Each lane drives 12 outputs that the top does not use (48 pins), and every SRAM figure rests on the SRAM's typical-only model, so it is an estimate.
- Release 1.0 is b2f708f. This commit was signed off without `--release`, so the release bars were not judged on it. By the design's own twelve runs alone the top's coverage is 96.5% of lines and 95.2% of branches, and its mutants 90% over all modules and 85% in control logic (sign-off run pool-6), because the inserts and the walk are reached mainly by the directed runs. None of the twelve runs makes a header claim reserve a section, so a mutant drawn in the reserve logic would survive at a release.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` wrappers, `lane/`, `top/` |
| `tb/`, `tests/`, `model/` | top-level testbench and harnesses, generated cases and their generator, the reference model and its tests |
| `sdc/` | constraints per level and mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, routing, views and report scripts |
| `scripts/` | floorplan check, simulation scripts and the project's own figures |
| `tools/` | the make include, synthesis script, hooks and notes on the tools that run each step |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `formal/` | Murphi model of the deskew pool's ordering rules (`make model`, needs the `rumur` package) |
| `doc/` | plan, interface specification, design review table, integration notes, figure definitions |
| `runs/` | run table and run records |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the tools named in `tools/README.rst`. `build/` may be a link to a cache folder.

The test command is `make ci`. It runs the model's tests; sign-off's lock, design, bench and coverage checks at both levels and its mutants at the top; the lane through placement with its constraint gate, floorplan check and equivalence proof; and `signoff run --early` on the placed lane and the synthesized top. `make signoff` builds both levels to GDS with their hand-off views, runs the sign-off command at each level and then the project's own scripts (`make own-checks`). `make handoff-ulc_lane` and `make handoff-ulc_top` write each level's hand-off views.
