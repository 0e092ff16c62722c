# Parquetry-ULC

Parquetry-ULC is the noise-weighted uplink combiner of a shared-cell fronthaul multiplexer, in ASAP7 at a 1.10592 GHz core clock. Four lane partitions (`ulc_lane`) each take one radio unit's 25GBASE-R stream, bring it into core_clk through an elastic buffer, parse the eCPRI-carried O-RAN U-plane sections, expand the 9-bit BFP IQ, measure per-PRB noise and weight every RE. The top (`ulc_top`) aligns the four streams in a deskew pool of eight SRAMs, sums them per eAxC and PRB, recompresses to 9-bit BFP for the DU-facing MAC and keeps the noise estimates in eight more SRAMs.

![routed top](doc/img/ulc_top_routed.png)

The design is **signed off** at commit b2f708f: `make signoff` on a clean clone of that commit, with an empty build folder, rebuilt both levels and gave SIGNOFF PASS at `ulc_lane` (27 checks) and at `ulc_top` (29 checks, goals included), and `make own-checks` passed (clean sign-off run 1, run record top-10). This commit is **release 1.0**: `signoff run --release` passed on it at both levels, with the specification's limits compared (lane release run 2, 28 checks; top release run 1, 30 checks), and every figure in the table below comes from these runs and the layouts they judged. The top's layout is top-10g, in which the four deskew SRAM pairs are flipped top to bottom so that their address pins face the pool's compare logic. Open items stand in `signoff/pending` (empty) and under Open work below.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, 27 checks, both modes, SS, TT and FF; with `--release` too, SIGNOFF PASS, 28 checks | clean sign-off 1, b2f708f; lane release run 2, b2f708f |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks, goals included; with `--release` too, SIGNOFF PASS, 30 checks | clean sign-off 1, b2f708f; top release run 1, b2f708f |
| core_clk setup, lane, SS, extracted | no miss | +32.8 ps | clean sign-off 1, b2f708f |
| core_clk setup, top, SS | no miss | +6.1 ps (+14.8 ps in the flow's timing); -22.4 ps in top sign-off 9h before the SRAMs were flipped | clean sign-off 1, b2f708f; top sign-off 9h |
| hold, worst mode and corner | no miss | lane +8.8 ps; top +11.4 ps | clean sign-off 1, b2f708f |
| top detailed route | no violation | 0 (router), DRC 0 on 258 rules, LVS passes | clean sign-off 1, b2f708f |
| IR drop | at most 1% lane, 2% top | lane 0.24%; top 1.18% | clean sign-off 1, b2f708f |
| power, workload at TT | reported | top 146.7 mW with four lanes at 7.7 mW each | clean sign-off 1, b2f708f |
| combined RE rate | at least 734 MRE/s | 1,221.1 | clean sign-off 1, b2f708f |
| testbench on RTL | every run passes | 12 of 12 at both levels, and on the top's synthesized and routed netlists from four start states; the directed runs `carrier_zero`, `header_claim`, `header_claim_gap`, `header_claim_wait` passed in top sign-off 7l on the same RTL, and `header_claim_pair` passes in the own checks | clean sign-off 1, b2f708f; top sign-off 7l; own checks of clean sign-off 1 |
| coverage, lines and branches | 90% | lane 99.8% and 99.4%; top 98.7% and 98.0% (97.5% and 97.0% by the design's own bench) | clean sign-off 1, b2f708f |
| mutants, all modules / control | 26 of 30, 14 of 20 | lane 28 of 30, 16 of 20; top 26 of 30, 18 of 20 | clean sign-off 1, b2f708f |
| lane cells | about 26,000 | 24,381 synthesized, `EB_DEPTH` 16 | clean sign-off 1, b2f708f |
| top cells of its own | at most 138,000 (twice the frozen RTL's synthesis; 16,000 planned) | 67,009 (sign-off size check, buffers and ties aside), the deskew pool 50,646 in its own synthesis | clean sign-off 1, b2f708f |
| outline | top die at most 97,200 um2, lane 7,800 um2 | top 421.2 x 230.58 um, 97,120 um2; lane 72.144 x 108 um, 7,791.6 um2 | clean sign-off 1, b2f708f |
| utilization, placed | lanes 58%, top 52%, each within 1 point | lane 57.8%; top 52.4% | own checks of clean sign-off 1 |
| lane channels | at most 12 um | 11.664 um | own checks of clean sign-off 1 |
| insertion delay, flat | at most 600 ps | core_clk 460.0 ps (TT 332.1, FF 258.8); rx_clk up to 269.4 ps (SS) | own checks of clean sign-off 1 |
| skew, flat across both levels | core_clk 100 ps with the SRAM pins, rx_clk 80 ps | core_clk 43.9 ps with the SRAM pins; rx_clk up to 19.0 ps | own checks of clean sign-off 1 |
| pointer buses, delay and spread | 700 / 150 ps | write 282.3 / 105.2 ps, read 213.5 / 105.1 ps (SS) | own checks of clean sign-off 1 |
| flat timing, func | no miss | core_clk +14.8 ps at SS; every raw reset, other clock and corner met | own checks of clean sign-off 1 |
| flat timing, shift | no miss | hold SS +24.9 ps, TT +15.3 ps, FF +8.2 ps | own checks of clean sign-off 1 |
| SLVT share | at most 32% | top 22.4%; lane 6.8%; all 13.5% | own checks of clean sign-off 1 |
| combine latency | at most 32 cycles | 28 (mean 22.5 over 566 PRBs) | own checks of clean sign-off 1 |
| tracker bound | at most 12 cycles | 7 (weight), 6 (update) | own checks of clean sign-off 1 |
| scan shift through every chain | every chain | lane 3 chains, 6,345 flops; top 14 chains, 38,342 flops; pass with every raw reset changing at random on each shift cycle, and each fails with one link cut | own checks of clean sign-off 1 |
| four-state run after reset | no unknown control output | pass, 19,569 core cycles | own checks of clean sign-off 1 |
| no slip at ±100 ppm, 2.7 us spread | no dropped, repeated or lost word or PRB | six runs, all counts 0; elastic buffers at most 1 word (writer's count 3); pool at most 1,143 of 2,048 words | no-slip-1, own checks of clean sign-off 1 |
| useful skew | at most 60 ps, tracker SRAM loop only | none used (the plan gives the reason) | plan, Clock trees |

Clean sign-off 1 is `make signoff` on a clean clone of b2f708f with an empty build folder; its own checks ran on the layouts it built (top-10g and lane run 19 again). Every miss would stand in `signoff/pending` with its figure and cause; the list is empty. Runs are listed in `runs/runs.csv`, with a record of each run that decided something in `runs/` (this outline and its closure in `runs/top-7.rst`, the shift-mode fixes in `runs/top-8.rst`, the setup trials and the routed repair in `runs/top-9.rst`, the flipped SRAMs, the scan_clk chains and the clean sign-off run in `runs/top-10.rst`, the no-slip runs in `runs/no-slip-1.rst`, the catch-up walk's trial layouts and sign-off in `runs/walk-1.rst`, its partial-add fix and the layouts with it in `runs/walk-2.rst`, the offers answered a cycle late in `runs/walk-3.rst`, and the walk's directed runs in `runs/verification-2.rst`).

## RTL freeze

The RTL is frozen as of a2acc49. Two changes have been made since, each for a failure found in verification: the deskew pool's header-claim fix (`header_claim`, `header_claim_gap` and `header_claim_wait` failed on the frozen pool), and the pool lane word buffer's fix (a lane's buffer overflowed in line-rate traffic with spread links, run record buffer-1). The lane is 72.144 by 108 um and the top's die 421.2 by 230.58 um, as `doc/plan.rst` derives them. A later RTL change needs a reason from a report, a review or a failing test.

## Open work

- The top's core_clk setup at SS is met by only +6.1 ps in sign-off (clean sign-off 1), at pool lane `offer_addr` ends. Sign-off's extraction reads the pool's paths about 1% slower than the flow's (8 to 10 ps), so the routed repair aims 25 ps past zero; the flow's +14.8 ps became +6.1 ps in sign-off (run record top-10).
- The flipped deskew SRAMs stand 0.024 um off the 0.432 by 2.16 um grid, because their pins would otherwise lie half an M4 pitch off the tracks.
- The routed repair may change the clock tree a little where a miss is under 4% of the period. In top-10g every net that reaches a clock pin keeps its driver and its loads across the ECO (788 nets compared); the ECO resized registers, and one scan_clk leg net between two leg buffers is marked as a clock net only afterwards (run record top-10).
- The deskew pool's two known limitations stay: a section lost on the leading link is lost from all four radio units (review row S2), and a lane that lost a whole frame stays out while traffic continues (S3). The next revision (inserts at the head, a catch-up walk) is designed in the plan, reviewed (rows P1 to P8) and model-checked in Murphi. Its catch-up walk for S3 has RTL, a reference model and bench runs on the branch `walk-int` (lane 2 back from the 37th section after its lost frame in `loss`), and was signed off once as top-11a (28 of 29 checks, setup +1.7 ps), but the directed run `catch_up_lane3` showed it adding part of a section, and it takes the top to 53.5% utilization on the locked die (run record walk-1). The fix for the partial add is on the branch `walk-land` and passes every bench run, but no layout with it met core_clk, because the pool's offer loop decided the top's slack (run record walk-2). With the pipes answering an offer a cycle late (branch `walk-take`), one layout meets core_clk (+18.4 ps in sign-off's timing), but only on a die of 98,940 um2, above the outline goal of 97,200 um2; on the locked die every layout missed it and the top is at 54.4% to 55.5% (run record walk-3). Directed runs found two more walk faults, fixed on the branch `walk-fix` (run record verification-2); with them the same die misses core_clk by 66.1 ps routed (walk-3i). So the walk is not in the release. The inserts for S2 have no RTL.
- A pool lane's word buffer of six slots absorbs three cycles in a row in which the oldest word of a lane holding three or more words is refused. The pipes' order does not exclude a run of four delayed writes into its bank, or two causes together, so a lane can still fill its buffer in legal traffic, and it then sits out the rest of its section and counts it in `SECTION_DROPS`; 332 traffic runs with spread links showed at most five words held (plan, section Pool lane word buffer; run record buffer-1). A seventh slot would cover the longest single cause for about 2,500 cells. The sit-out of a placed lane is reached by no bench run.
- The Murphi models (`make model`) check the release's look-ahead rules without the reserve step; the reserve step and the position after a sat-out section are checked by the directed runs only. The directed run `header_claim_pair` makes two lanes claim at the head in the cycle in which a reservation is made, which only `scripts/sim_claim_pair.sh` can show, because the sign-off bench may not reach inside the design. Three paths of the position fix are not reached by any run.
- Four mutants at the top survive (26 of 30, at the bar): a header claim at a full pool, the noise meter's guard load, the weighting's zero beats and a numPrbu 0 section at CARRIER_PRB 0, which no input with a specified outcome reaches.
- The top takes 67,009 cells of its own (sign-off size check of clean sign-off 1) against the 16,000 planned, most of them in the deskew pool (50,646); the plan says where they go.
- The lane's shift-mode hold repair reads the top's pin skew from a flow-only file, since sign-off does not take a source latency on a port; the lane's own shift constraints take its three clock pins as one clock, and only flat timing checks the two levels together. Flat shift hold is met at every corner, by +8.2 ps at FF (figures of top-10g).
- In shift mode the raw resets have no hold check and their paths through the synchronizers' bypass are false; the scan shift simulation, which changes them at random on every shift cycle, is what shows that shift does not depend on them. No mode constrains them for capture.
- At a release only the design's own twelve runs count for mutants, and they catch 26 of 30 (at the bar) and 18 of 20; none of the twelve makes a header claim reserve a section, so a mutant drawn in the reserve logic would survive at a release.
- Each lane drives 12 outputs that the top does not use (48 pins), and every SRAM figure rests on the SRAM's typical-only model, so it is an estimate.
- Release 1.0 is b2f708f. The release runs were made on the main checkout's build of the same commit, whose layouts are the ones the clean run built (the top's final DEF and netlist are byte-identical); the clean run alone could not compare the locked limits, which lie outside the repository.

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
