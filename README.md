# Parquetry-ULC

Parquetry-ULC is the noise-weighted uplink combiner of a shared-cell fronthaul multiplexer, in ASAP7 at a 1.10592 GHz core clock. Four lane partitions (`ulc_lane`) each take one radio unit's 25GBASE-R stream, bring it into core_clk through an elastic buffer, parse the eCPRI-carried O-RAN U-plane sections, expand the 9-bit BFP IQ, measure per-PRB noise and weight every RE. The top (`ulc_top`) aligns the four streams in a deskew pool of eight SRAMs, sums them per eAxC and PRB, recompresses to 9-bit BFP for the DU-facing MAC and keeps the noise estimates in eight more SRAMs.

![routed lane](doc/img/ulc_lane_routed.png)

The design is **not signed off**. The lane is routed and passes the full sign-off (SIGNOFF PASS, run lane-signoff-5). The top passes its function checks but not its mutant bar, and it has been taken through global route only: its deskew pool is far larger than planned, and on the outline re-derived for it global route still ends over the router's adjusted capacity, though no edge is short of real tracks.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, every mode and corner | lane-signoff-5, 03fec07 |
| sign-off, top | SIGNOFF PASS | not run (not routed) | |
| core_clk setup, lane, SS, extracted | no miss | +31.3 ps (TT +201, FF +231) | lane-signoff-5 |
| hold, lane, worst mode and corner | no miss | +6.7 ps (shift, FF) | lane-signoff-5 |
| core_clk setup, top, SS | WNS no worse than -45 ps | -40.5 ps at global route (pool); -19.3 ps outside the pool | top-5d, fe486c7 |
| top, paths outside the pool, global route | no miss | scan_en +54 ps, resets +528 ps; core reset fanout -390 ps, mac_ready -236 ps (missed) | top-3 |
| top global route | no overflow | 2,294 tracks over the adjusted capacity, no edge short of tracks (missed) | top-5d |
| combined RE rate | at least 734 MRE/s | 1,221.1 | CI at a2acc49 |
| testbench on RTL | every run passes | 12 of 12 at both levels | CI at a2acc49 |
| coverage, lines and branches | 90% | lane 99.8% and 99.4%; top passes | lane-signoff-5; CI |
| mutants, all modules / control | 26 of 30, 14 of 20 | lane 27 of 30, 16 of 20; top 25 of 30 (missed), 18 of 20 | lane-signoff-5; CI at a2acc49 |
| lane cells | about 26,000 | 24,216 synthesized, 29,765 routed, `EB_DEPTH` 16 | lane-signoff-5 |
| top cells of its own | about 16,000 (size check at most 48,000) | 68,875 synthesized (missed; pool 47,825 alone) | synthesis at a2acc49 |
| lane utilization | 58% | 57.4% placed, 62.7% routed | lane route 2 |
| top utilization | 52% over the die less the lanes | 46.6% placed on the 443.664 x 237.06 um die (missed, under the 48% floor) | top-5d |
| lane channels | at most 12 um | 11.664 um | top-4 |
| insertion delay, lane trees | at most 600 ps | core_clk 199 to 216 ps, rx_clk 196 to 217 ps | lane route 2 |
| rx_clk skew / core_clk skew in the lane | 80 / 100 ps | 20.7 / 17.6 ps | lane route 2 |
| core_clk skew across both levels | at most 100 ps | about 97 ps, estimate before routing | top-3 |
| pointer buses, delay and spread | 700 / 150 ps | write 176 / 23 ps, read 142 / 8 ps | lane route 2 |
| IR drop, lane | at most 1% | 0.22% | lane-signoff-5 |
| SLVT share | at most 32% | lane 6.9% routed; top 22.7% placed | lane route 2; figures on trial placement |
| combine latency | at most 32 cycles | 28 | verification-1 |
| tracker bound | at most 12 cycles | 7 (weight), 6 (update) | verification-1 |
| scan shift through every chain | every chain | lane: 3 chains, 6,345 flops, pass; top not run | verification-1 |
| four-state run after reset | no unknown control output | pass | verification-1 |

Every miss stands in `signoff/pending` or is listed above with its cause. Runs are listed in `runs/runs.csv`, with a record of each run that decided something in `runs/`.

## Open work

- The deskew pool meets 904.224 ps in synthesis but takes 47,825 cells against the 4,600 planned (the plan says where they go), so the top exceeds the size check's ceiling, and its lane-to-pipe wiring overflows the interface rows above the lanes. The top's die was not re-derived while the pool is this size.
- The core reset now reaches the top's units through one register copy per region, and `mac_ready` reaches eight flops (a2acc49). Neither change has been through placement yet, and the pool's copy still drives its 5,209 reset registers as one group. The gate-level simulation of the top's netlist has not run.
- The top is not yet routed through the finish stage. A detailed route of top-5d ended in seconds with no violations, which is too fast to trust before a timing and DRC check. Its GDS, hand-off views, sign-off run, flat timing across both levels, its scan shift simulation and its IR drop are not run. RTL freeze is not declared.
- Synthesis warns that some reads of the pool lane's six-entry arrays can pass their end, where simulation gives X and the netlist any value; this needs a look before RTL freeze.
- Two review cases (a section lost on the leading link, and a lane that lost a whole frame) are known limitations of the look-ahead rule, stated in the specification.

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

The test command is `make ci`. It runs the model's tests; sign-off's lock, design, bench and coverage checks at both levels and its mutants at the top; the lane through placement with its constraint gate, floorplan check and equivalence proof; and `signoff run --early` on the placed lane and the synthesized top. `make signoff` builds both levels to GDS, runs the sign-off command at each level and then the project's own scripts (`make own-checks`). `make handoff-ulc_lane` writes the lane's hand-off views.
