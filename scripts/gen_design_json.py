#!/usr/bin/env python3
"""Write designs/ulc_top.json and designs/ulc_lane.json from the RTL tree and the bench's runs."""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = ["workload", "spread", "one_prb", "fields", "loss", "backpressure",
        "rst_rx", "rst_core", "rst_ring", "ring", "bad_frames", "random"]


def sources(*folders):
    files = []
    for folder in folders:
        files += sorted(str(p.relative_to(ROOT)) for p in (ROOT / folder).glob("*.sv"))
    return files


def plusargs():
    args = []
    for run in RUNS:
        if run == "random":
            args.append("+test=random +seed=5")
        elif run == "rst_core":
            # random SRAM and register start state, so the estimate fill is what sets the first weights
            args.append("+test=rst_core +verilator+rand+reset+2")
        else:
            args.append(f"+test={run}")
    return args


def clock(port, period):
    return {"port": port, "period_ns": period, "target_ns": period}


def reset(port):
    return {"port": port, "active": "low", "sync": False}


common = sources("rtl/common")
lane = sources("rtl/lane")
top = sources("rtl/top")
bench = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]

top_design = {
    "top": "ulc_top",
    "files": common + lane + top,
    "inc": [],
    "clocks": [clock("core_clk", 0.904224)]
    + [clock(f"rx_clk{n}", 2.559744) for n in range(4)]
    + [clock("ring_clk", 5.0), clock("scan_clk", 10.0)],
    "reset": reset("core_rst_n"),
    "more_resets": [reset(f"rx_rst{n}_n") for n in range(4)] + [reset("ring_rst_n")],
    "bench": {"top": "ulc_top_tb", "files": bench, "inc": [], "data": ["tests/cases"],
              "seconds": 40, "plusargs": plusargs(), "timescale": "1ns/1ps"},
    "spec": "doc/interface.rst",
    "model": "model/top.py",
    "macros": ["ulc_lane", "fakeram_256x128"],
    "platform": "asap7",
    "flow": {"config": "flow/ulc_top/config.mk", "sdc": ["sdc/ulc_top.func.sdc"]},
    "goal": {"figure": "mre_per_s", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

lane_design = {
    "top": "ulc_lane",
    "files": common + lane,
    "inc": [],
    "clocks": [clock("core_clk", 0.904224), clock("rx_clk", 2.559744), clock("ring_clk", 5.0)],
    "reset": reset("core_rst_n"),
    "more_resets": [reset("rx_rst_n"), reset("ring_rst_n")],
    "bench": {"top": "ulc_top_tb", "files": top + bench, "inc": [], "data": ["tests/cases"],
              "seconds": 40, "instance": "dut.u_lane0", "plusargs": plusargs(),
              "timescale": "1ns/1ps"},
    "spec": "doc/interface.rst",
    "model": "model/lane.py",
    "macros": ["fakeram_256x128"],
    "platform": "asap7",
    "flow": {"config": "flow/ulc_lane/config.mk", "sdc": ["sdc/ulc_lane.func.sdc"]},
    "goal": None,
    "lineage": {"kind": "own", "documents": []},
}

(ROOT / "designs").mkdir(exist_ok=True)
(ROOT / "designs" / "ulc_top.json").write_text(json.dumps(top_design, indent=1) + "\n")
(ROOT / "designs" / "ulc_lane.json").write_text(json.dumps(lane_design, indent=1) + "\n")
