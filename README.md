# Parquetry-ULC

Parquetry-ULC is the noise-weighted uplink combiner of a shared-cell fronthaul multiplexer, in ASAP7 at a 1.10592 GHz core clock. Four lane partitions (`ulc_lane`) each take one radio unit's 25GBASE-R stream, bring it into core_clk through an elastic buffer, parse the eCPRI-carried O-RAN U-plane sections, expand the 9-bit BFP IQ, measure per-PRB noise and weight every RE. The top (`ulc_top`) aligns the four streams in a deskew pool of eight SRAMs, sums them per eAxC and PRB, recompresses to 9-bit BFP for the DU-facing MAC and keeps the noise estimates in eight more SRAMs.

![routed top](doc/img/ulc_top_routed.png)

The design is **not signed off**. The lane passes the full sign-off (SIGNOFF PASS, lane sign-off 6). The top is routed to GDS and its full sign-off run is OPEN: 27 checks pass, among them slack in both modes at SS, TT and FF, clocks, crossings, DRC, LVS, IR drop and the gate-level runs, and the mutant bar (25 of 30 against 26) stays open in `signoff/pending`, with the outline goal of at most 97,200 um2 that the 101,578 um2 die of that run misses. The RTL is frozen (see below).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, both modes, SS, TT and FF | lane sign-off 6, 88dad93 |
| sign-off, top | SIGNOFF PASS | OPEN on mutants and size, 27 checks pass | so-top-final, top-6l, e34da9b |
| core_clk setup, lane, SS, extracted | no miss | +31.3 ps (TT +201, FF +231) | lane sign-off 6 |
| core_clk setup, top, SS / TT / FF | no miss | +29.5 / +212.1 / +271.6 ps | so-top-final |
| hold, worst mode and corner | no miss | lane +6.7 ps (shift, FF); top +12.0 ps (FF) | lane sign-off 6; so-top-final |
| placed core_clk, SS, after placement repair | WNS no worse than -45 ps | lane -17.9 ps; top +9.8 ps | lane route 2; top-6l |
| top detailed route | no violation | 0 (router), DRC and LVS pass | top-6l, so-top-final |
| IR drop | at most 1% lane, 2% top | lane 0.22%; top 1.12% VDD, 0.83% VSS | lane sign-off 6; so-top-final |
| power, workload at TT | reported | top 144.3 mW with four lanes at 7.5 mW | so-top-final |
| combined RE rate | at least 734 MRE/s | 1,221.1 | so-top-final |
| testbench on RTL | every run passes | 12 of 12 at both levels | so-top-final |
| coverage, lines and branches | 90% | lane 99.8% and 99.4%; top 98.8% and 98.2% | lane sign-off 6; so-top-final |
| mutants, all modules / control | 26 of 30, 14 of 20 | lane 27 of 30, 16 of 20; top 25 of 30 (missed), 18 of 20 | lane sign-off 6; so-top-final |
| lane cells | about 26,000 | 24,216 synthesized, 29,765 routed, `EB_DEPTH` 16 | lane sign-off 6 |
| top cells of its own | at most 138,000 (twice the frozen RTL's synthesis; 16,000 planned) | 68,422 (the deskew pool alone 47,825, see the plan) | so-top-final |
| utilization, placed | lanes 58%, top 52% (4 point window) | lane 57.4%; top 48.7% | figures of top-6l |
| lane channels | at most 12 um | 11.664 um | figures of top-6l |
| insertion delay, flat | at most 600 ps | core_clk 423.2 ps; rx_clk 264.6 to 267.6 ps (SS) | figures of top-6l |
| skew, flat across both levels | core_clk 100 ps, rx_clk 80 ps | core_clk 40.5 ps with the SRAM pins; rx_clk 20.8 ps | figures of top-6l |
| pointer buses, delay and spread | 700 / 150 ps | write 177.5 / 88.3 ps, read 142.3 / 93.4 ps (SS) | figures of top-6l |
| flat timing, func | no miss | core_clk -33.3 ps at a lane 3 scan enable (missed); all else met | figures of top-6l |
| flat timing, shift | no miss | no scan path misses; 24 lane synchronizer D pins -205.5 ps, removal -4.1 ps (missed) | figures of top-6l |
| SLVT share | at most 32% | lane 6.9%, top 26.2%, all 15.3% | figures of top-6l |
| combine latency | at most 32 cycles | 28 | own checks at e34da9b |
| tracker bound | at most 12 cycles | 7 (weight), 6 (update) | own checks at e34da9b |
| scan shift through every chain | every chain | lane 3 chains, 6,345 flops; top 14 chains, 38,281 flops; pass | own checks at e34da9b |
| four-state run after reset | no unknown control output | pass | own checks at e34da9b |

Every miss stands in `signoff/pending` with its figure and cause. Runs are listed in `runs/runs.csv`, with a record of each run that decided something in `runs/` (the top's way to GDS in `runs/top-6.rst`).

## RTL freeze

The RTL is frozen as of a2acc49. The lane is 72.144 by 108 um and the top's die 432.432 by 234.9 um (101,578 um2, 70,412 um2 outside the four lanes), as `doc/plan.rst` derives them; a later RTL change needs a reason from a report, a review or a failing test.

## Open work

- The deskew pool meets the clock but takes 47,825 cells against the 4,600 planned, so the top exceeds the size check's ceiling and its die sits at 48.7% rather than 52%; the plan says where the cells go and which cuts would bring them down.
- Five mutants at the top survive the bench (noise meter guard load, weighting zero beats, a numPrbu 0 section at CARRIER_PRB 0, and pool-lane windows that no input with a specified outcome reaches), one short of the bar.
- Flat timing across both levels finds what neither level's sign-off sees: scan_en's budget is not split between the levels (733 ps against 700), and in shift mode the lanes' rx_clk pins see scan_clk about 200 ps before their core_clk pins, which the lane's shift constraints do not allow for. Both need the lane's constraints to carry the top's figures and the lane closed again.
- Two review cases (a section lost on the leading link, and a lane that lost a whole frame) are known limitations of the look-ahead rule, stated in the specification.
- No assertion checks that the pool lane's slot indices stay below six; the plan gives the argument.
- A reading of the header-claim logic for mutant survivor 2 suggests a weakness, not confirmed by any run: if a lane sits out the open head section after a search that overflowed its word buffer and then claims the next header while the open section's leading lane is still delivering, that section may be closed early and its later PRBs sent as zeros. The specification does not yet say whether a header claim that meets a PRB claim or a pending header write waits, or where a lane stands after sitting out a section. A directed bench case should settle it.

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
