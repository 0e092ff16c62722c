# Parquetry-ULC

Parquetry-ULC is the noise-weighted uplink combiner of a shared-cell fronthaul multiplexer, in ASAP7 at a 1.10592 GHz core clock. Four lane partitions (`ulc_lane`) each take one radio unit's 25GBASE-R stream, bring it into core_clk through an elastic buffer, parse the eCPRI-carried O-RAN U-plane sections, expand the 9-bit BFP IQ, measure per-PRB noise and weight every RE. The top (`ulc_top`) aligns the four streams in a deskew pool of eight SRAMs, sums them per eAxC and PRB, recompresses to 9-bit BFP for the DU-facing MAC and keeps the noise estimates in eight more SRAMs.

![routed top](doc/img/ulc_top_routed.png)

The design is **not signed off**. The lane passes its sign-off on the current files (lane sign-off 19, SIGNOFF PASS, setup +32.8 ps, hold +8.8 ps). The top's current layout, top-9h, misses core_clk setup at SS by 22.4 ps in top sign-off 9h, at 13 pool lane offer registers of the deskew pool; every other check of that run passes, once the pending rows of the failures it fixed are removed (the select slew, the levels check and the shift-mode timing audit of top sign-off 8c). Its own checks fail on flat func timing (the same paths, -12.9 ps) and on the top's SLVT share (33.7% against 32%). The last top layout that passed sign-off is top-7l (top sign-off 7l, tree of e0c14a1), on other shift constraints. No release has been made. Open items stand in `signoff/pending` and below.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, both modes, SS, TT and FF | lane sign-off 19, 83d0678 (same figures as lane sign-off 18); with `--release` too, SIGNOFF PASS, 28 checks, at efa3c5a (lane release run 1) |
| sign-off, top | SIGNOFF PASS | FAIL: setup misses (listed); the other fails were pending rows with nothing left under them, now removed; 22 checks pass; top-7l passed all 28 | top sign-off 9h, 3fb57b0; top sign-off 7l, e0c14a1 |
| core_clk setup, lane, SS, extracted | no miss | +32.8 ps | lane sign-off 19 |
| core_clk setup, top, SS | no miss | -22.4 ps, 13 ends (missed, listed; -13.4 ps in the flow's timing); -60.4 ps in top-8c; +15.3 ps in top-7l | top sign-off 9h; top sign-off 8c; top sign-off 7l |
| hold, worst mode and corner | no miss | lane +8.8 ps; top +10.9 ps | lane sign-off 19; top sign-off 9h |
| top detailed route | no violation | 0 (router), DRC 0 on 258 rules, LVS passes | top-9h, top sign-off 9h |
| IR drop | at most 1% lane, 2% top | lane 0.24%; top 1.18% | lane sign-off 19; top sign-off 9h |
| power, workload at TT | reported | top 147.6 mW with four lanes at 7.7 mW each | top sign-off 9h; lane sign-off 19 |
| combined RE rate | at least 734 MRE/s | 1,221.1 | top sign-off 9h |
| testbench on RTL | every run passes | 12 of 12 at both levels, and on the top's synthesized and routed netlists from four start states; the directed runs `carrier_zero`, `header_claim`, `header_claim_gap`, `header_claim_wait` passed in top sign-off 7l on the same RTL, and `header_claim_pair` passes in the own checks | top sign-off 9h; lane sign-off 19; top sign-off 7l |
| coverage, lines and branches | 90% | lane 99.8% and 99.4%; top 98.7% and 98.0% (97.0% branches by the design's own bench) | lane sign-off 19; top sign-off 9h |
| mutants, all modules / control | 26 of 30, 14 of 20 | lane 28 of 30, 16 of 20; top 26 of 30, 18 of 20 | lane sign-off 19; top sign-off 9h |
| lane cells | about 26,000 | 24,381 synthesized, `EB_DEPTH` 16 | lane sign-off 14 |
| top cells of its own | at most 138,000 (twice the frozen RTL's synthesis; 16,000 planned) | 67,009 (sign-off size check, buffers and ties aside), the deskew pool 50,646 in its own synthesis | top sign-off 9h |
| outline | top die at most 97,200 um2, lane 7,800 um2 | top 421.2 x 230.58 um, 97,120 um2; lane 72.144 x 108 um, 7,791.6 um2 | top sign-off 9h; lane sign-off 19 |
| utilization, placed | lanes 58%, top 52%, each within 1 point | lane 57.8%; top 52.5% | figures of top-9h |
| lane channels | at most 12 um | 11.664 um | figures of top-9h |
| insertion delay, flat | at most 600 ps | core_clk 476.1 ps (TT 344.2, FF 268.1); rx_clk up to 270.5 ps (SS) | figures of top-9h |
| skew, flat across both levels | core_clk 100 ps with the SRAM pins, rx_clk 80 ps | core_clk 52.3 ps with the SRAM pins; rx_clk up to 18.9 ps | figures of top-9h |
| pointer buses, delay and spread | 700 / 150 ps | write 282.3 / 104.2 ps, read 213.5 / 105.3 ps (SS) | figures of top-9h |
| flat timing, func | no miss | core_clk -12.9 ps at SS in the deskew pool (the top's own miss, listed); every raw reset, other clock and corner met | figures of top-9h |
| flat timing, shift | no miss | SS +24.9 ps, TT +15.3 ps, FF +8.2 ps | figures of top-9h |
| SLVT share | at most 32% | top 33.7% (missed, listed); lane 6.8%; all 18.3%; 30.1% in top-7l | figures of top-9h; figures of top-7l |
| combine latency | at most 32 cycles | 28 (mean 22.5 over 566 PRBs) | own checks on top-9h |
| tracker bound | at most 12 cycles | 7 (weight), 6 (update) | own checks on top-9h |
| scan shift through every chain | every chain | lane 3 chains, 6,345 flops; top 14 chains, 38,342 flops; pass with every raw reset changing at random on each shift cycle, and each fails with one link cut | own checks on top-9h |
| four-state run after reset | no unknown control output | pass, 19,569 core cycles | own checks on top-9h |
| no slip at ±100 ppm, 2.7 us spread | no dropped, repeated or lost word or PRB | six runs, all counts 0; elastic buffers at most 1 word (writer's count 3); pool at most 1,141 of 2,048 words | no-slip-1, own checks on top-9h |
| useful skew | at most 60 ps, tracker SRAM loop only | none used (the plan gives the reason) | plan, Clock trees |

Every miss stands in `signoff/pending` with its figure and cause. Runs are listed in `runs/runs.csv`, with a record of each run that decided something in `runs/` (this outline and its closure in `runs/top-7.rst`, the shift-mode fixes in `runs/top-8.rst`, the setup trials and the routed repair in `runs/top-9.rst`, the no-slip runs in `runs/no-slip-1.rst`).

## RTL freeze

The RTL is frozen as of a2acc49. One change has been made since, with failing directed runs as its reason: the deskew pool's header-claim fix (`header_claim`, `header_claim_gap` and `header_claim_wait` failed on the frozen pool). The lane is 72.144 by 108 um and the top's die 421.2 by 230.58 um, as `doc/plan.rst` derives them. A later RTL change needs a reason from a report, a review or a failing test.

## Open work

- The top's core_clk setup misses at SS: -22.4 ps in top sign-off 9h (-13.4 ps in the flow's timing), at 13 pool lane `offer_addr` ends. The offer registers stand at the die's north edge beside the pipes' SRAM address pins, and their compare paths run through the band and the pool lanes' entry compares at the west edge and back, up to 676 um between registers 5 um apart. Nine trials (run record top-9) did not close it: holding the pool's control registers or the lanes' offer registers in the band made the paths between them longer, a denser placement and stronger net weights lost time on the routed wires, SLVT clock buffers and wider spacing for late nets gained nothing, and SRAMs mirrored to bring their address pins to the band timed well when placed but lost 89 ps once routed. A routed repair of the late nets (`tools/routed_repair.tcl`) took the miss from -36.6 to -13.4 ps and stays in the flow. Flat func timing misses on the same paths (-12.9 ps) and nowhere else.
- The top's SLVT share is 33.7% in top-9h, against 32% (30.1% in top-7l); the lane (6.8%) and all levels together (18.3%) pass. No threshold recovery runs after the routed repair yet.
- The routed repair may change the clock tree a little where a miss is under 4% of the period. The tree's 757 buffers are the same before and after the ECO of top-9h, and its log names no such change, but buffers under other names on clock nets were not looked for.
- Top sign-off 9h was not run again after its stale pending rows were removed, except for the levels check (`--only levels`, pass).
- The deskew pool's two known limitations stay: a section lost on the leading link is lost from all four radio units (review row S2), and a lane that lost a whole frame stays out while traffic continues (S3). The next revision that fixes both (inserts at the head, a catch-up walk) is designed in the plan, reviewed (rows P1 to P8), model-checked in Murphi and written as a first RTL version, but its reference model and its `loss` case are not finished, its catch-up bound is not measured and it takes the pool to about 62,000 to 66,000 cells, so it is not in this release.
- The Murphi models (`make model`) check the release's look-ahead rules without the reserve step; the reserve step and the position after a sat-out section are checked by the directed runs only. The directed run `header_claim_pair` makes two lanes claim at the head in the cycle in which a reservation is made, which only `scripts/sim_claim_pair.sh` can show, because the sign-off bench may not reach inside the design. Three paths of the position fix are not reached by any run.
- Four mutants at the top survive (26 of 30, at the bar): a header claim at a full pool, the noise meter's guard load, the weighting's zero beats and a numPrbu 0 section at CARRIER_PRB 0, which no input with a specified outcome reaches.
- The top takes 67,009 cells of its own (sign-off size check of top sign-off 9h) against the 16,000 planned, most of them in the deskew pool (50,646); the plan says where they go.
- The lane's shift-mode hold repair reads the top's pin skew from a flow-only file, since sign-off does not take a source latency on a port; the lane's own shift constraints take its three clock pins as one clock, and only flat timing checks the two levels together. Flat shift hold is met at every corner, by +8.2 ps at FF (figures of top-9h).
- In shift mode the raw resets have no hold check and their paths through the synchronizers' bypass are false; the scan shift simulation, which changes them at random on every shift cycle, is what shows that shift does not depend on them. No mode constrains them for capture.
- At a release only the design's own twelve runs count for mutants, and they catch 26 of 30 (at the bar) and 18 of 20; none of the twelve makes a header claim reserve a section, so a mutant drawn in the reserve logic would survive at a release.
- Each lane drives 12 outputs that the top does not use (48 pins), and every SRAM figure rests on the SRAM's typical-only model, so it is an estimate.
- The release run has not been made for the top, since the top does not pass sign-off, and no `make signoff` on a clean checkout has been run, so no release is named. The lane passes `signoff run signoff/ulc_lane.toml --release` on the build of efa3c5a (lane release run 1: 28 checks, setup +32.8 ps, hold +8.8 ps, mutants 28 of 30 and 16 of 20 by the design's own bench, record within 2% of `runs/signoff.csv`).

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
