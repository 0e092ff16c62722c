# Parquetry-ULC

Parquetry-ULC is the noise-weighted uplink combiner of a shared-cell fronthaul multiplexer, in ASAP7 at a 1.10592 GHz core clock. Four lane partitions (`ulc_lane`) each take one radio unit's 25GBASE-R stream, bring it into core_clk through an elastic buffer, parse the eCPRI-carried O-RAN U-plane sections, expand the 9-bit BFP IQ, measure per-PRB noise and weight every RE. The top (`ulc_top`) aligns the four streams in a deskew pool of eight SRAMs, sums them per eAxC and PRB, recompresses to 9-bit BFP for the DU-facing MAC and keeps the noise estimates in eight more SRAMs.

![placed top](doc/img/ulc_top_placed.png)

The design is **not signed off**. It is at its trial netlist: both levels are synthesized and placed at full size, the lane meets placed timing, and the top does not.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, lane, placed SS | WNS no worse than -45 ps at this stage | -21.5 ps | trial-1, ce95105 |
| core_clk setup, top, placed SS | WNS no worse than -45 ps at this stage | -7,587 ps (missed) | trial-1, RTL of the pool still open |
| lane utilization | 58% | 58.3% | trial-1 |
| top utilization | 52% | 63.8% (missed) | trial-1 |
| lane channels | at most 12 um | 11.664 um | trial-1 |
| SLVT share | at most 32% | lane 7.2%, top 13.8% | trial-1 |
| lane cells | about 26,000 | 26,161 placed, EB_DEPTH 16 | trial-1 |
| top cells of its own | about 16,000 | 47,732 synthesized (missed, pool 32,776) | synthesis of 07:00 |
| testbench on RTL | every run passes | 12 of 12 fail on a pool assertion | `make ci-function` |
| combined RE rate | at least 734 M RE/s | not measured | |
| combine latency, tracker bound | 32 and 12 cycles | tracker unit bench 9 and 7 cycles; combine not measured | |
| insertion delay, skew, pointer-bus spread, IR drop, hold | as the specification | not run (no clock tree or routing yet) | |

Every miss stands in `signoff/pending`. Runs are listed in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` wrappers, `lane/`, `top/` |
| `tb/`, `tests/`, `model/` | top-level testbench, generated cases and their generator, the reference model and its tests |
| `sdc/` | constraints per level and mode |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts |
| `tools/` | the make include, synthesis script and notes on the tools that run each step |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `formal/` | Murphi model of the deskew pool's ordering rules (`make model`, needs the `rumur` package) |
| `doc/` | plan, interface specification, design review table, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the tools named in `tools/README.rst`. `build/` may be a link to a cache folder.

The test command is `make ci`. It runs the model's tests, sign-off's lock, design and bench checks at both levels, the lane through placement with its constraint gate, floorplan check and equivalence proof, and `signoff run --early` on the placed lane and the synthesized top. `make flow` synthesizes and places both levels.
