#!/usr/bin/env python3
"""Writes the designs of both speed grades, of dxb_lr and of DXB-C from the RTL file lists."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_FILES = ["model/dxb_model_pkg.sv", "tb/dxb_tb.sv"]


# One planted fault a memory test, so that bist_fail shows that memory alone:
# run 9 + N takes the seven memories of slice N and delay memories 2N and
# 2N + 1. Bank 3 and the second delay memory take the fault that only the last
# March element finds, for each controller. The first test also runs again
# without a reset, so the memory kind that comes first turns from run to run.
def fault_run(slice_number):
    groups = [
        [f"u_slice{slice_number}:route_table.u_mem{number}" for number in range(3)],
        [f"u_slice{slice_number}:u_bank{number}" for number in range(3)] + [f"u_slice{slice_number}:u_bank3@zeros"],
        [f"u_delay.u_mem{2 * slice_number}", f"u_delay.u_mem{2 * slice_number + 1}@zeros"],
    ]
    turn = slice_number % len(groups)
    memories = sum(groups[turn:] + groups[:turn], [])
    return f"+test=bist_fault +seed={9 + slice_number} +memory_fault={','.join(memories)}"


BENCH_RUNS = [
    "+test=normal +seed=1",
    "+test=normal +seed=2",
    "+test=framing +seed=3",
    "+test=delays +seed=4",
    "+test=reset +seed=5",
    "+test=bist +seed=6",
    "+test=virus +seed=7",
    "+test=mute +seed=8",
] + [fault_run(slice_number) for slice_number in range(4)]
MACROS = ["fakeram_32x46", "fakeregfile_32x46", "fakeram_256x64"]


# dxb_lr's delay memories take a test each, and so does one memory of each
# slice, whose kind turns from run to run. The slices' other memories keep
# their tests in dxb's runs, since the slices are the same.
def long_reach_fault_run(slice_number):
    slice_memory = ["route_table.u_mem0", "u_bank1", "route_table.u_mem2", "u_bank3@zeros"][slice_number]
    groups = [
        [f"u_slice{slice_number}:{slice_memory}"],
        [f"u_delay.u_mem{2 * slice_number}", f"u_delay.u_mem{2 * slice_number + 1}@zeros"],
    ]
    turn = slice_number % len(groups)
    memories = sum(groups[turn:] + groups[:turn], [])
    return f"+test=bist_fault +seed={9 + slice_number} +memory_fault={','.join(memories)}"


LONG_REACH_RUNS = [
    "+test=normal +seed=1",
    "+test=long_delays +seed=2",
] + BENCH_RUNS[2:8] + [long_reach_fault_run(slice_number) for slice_number in range(4)]
LONG_REACH_MACROS = ["fakeram_32x46", "fakeregfile_32x46", "fakeram7_2048x39"]


def file_list(name):
    path = ROOT / "rtl" / name
    if not path.exists():
        sys.exit(f"rtl/{name} is missing")
    lines = path.read_text().split()
    return [line for line in lines if line and not line.startswith("#")]


def bench(top_files, instance=None, period_ns=None, runs=BENCH_RUNS, defines=None):
    if period_ns is not None:
        runs = [f"{run} +period_ns={period_ns}" for run in runs]
    entry = {
        "top": "dxb_tb",
        "files": top_files + BENCH_FILES,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
    }
    if instance:
        entry["instance"] = instance
    if defines:
        entry["defines"] = defines
    return entry


def design(top, files, clocks, reset, bench_entry, sdc, macros):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench_entry,
        "spec": "doc/plan.rst",
        "model": "model/dxb_model_pkg.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": sdc},
        "goal": {"figure": "bench_route_samples_per_composite", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


# Speed grade 1 runs the bench at its default period, and grade 2 at its own
# clock in every run. The compact derivative DXB-C is grade 1 laid out
# afresh.
GRADES = {"": (0.941176, None), "_g2": (0.833333, "0.833333"), "_c": (0.941176, None)}


def main():
    top_files = file_list("dxb.f")
    slice_files = file_list("dxb_slice.f")
    rest = [path for path in top_files if path not in slice_files]

    designs = []
    for suffix, (period, plusarg) in GRADES.items():
        clock_core = {"port": "clk_core", "period_ns": period, "target_ns": period}
        clock_scan = {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
        top = design(
            "dxb",
            top_files,
            [clock_core, clock_scan],
            {"port": "rst_n", "active": "low", "sync": False},
            bench(top_files, period_ns=plusarg),
            [f"constraints/dxb{suffix}/func.sdc"],
            MACROS + ["dxb_slice"],
        )
        slice_design = design(
            "dxb_slice",
            slice_files,
            [{"port": "clk", "period_ns": period, "target_ns": period}],
            {"port": "rst_n", "active": "low", "sync": True},
            bench(rest + slice_files, "dut.u_slice0", plusarg),
            [f"constraints/dxb_slice{suffix}/func.sdc"],
            MACROS[:2],
        )
        designs += [(f"dxb{suffix}", top), (f"dxb_slice{suffix}", slice_design)]

    # The bench and the model take dxb_lr's delay field and memory test
    # from the define
    long_reach_files = file_list("dxb_lr.f")
    long_reach = design(
        "dxb_lr",
        long_reach_files,
        [
            {"port": "clk_core", "period_ns": GRADES[""][0], "target_ns": GRADES[""][0]},
            {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        {"port": "rst_n", "active": "low", "sync": False},
        bench(long_reach_files, runs=LONG_REACH_RUNS, defines=["DXB_LR"]),
        ["constraints/dxb_lr/func.sdc"],
        LONG_REACH_MACROS + ["dxb_slice"],
    )
    designs.append(("dxb_lr", long_reach))

    out = ROOT / "designs"
    out.mkdir(exist_ok=True)
    status = 0
    for name, data in designs:
        text = json.dumps(data, indent=2) + "\n"
        path = out / f"{name}.json"
        if "--check" in sys.argv:
            if not path.exists() or path.read_text() != text:
                print(f"{path.relative_to(ROOT)} is out of date with the RTL file lists")
                status = 1
        else:
            path.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
