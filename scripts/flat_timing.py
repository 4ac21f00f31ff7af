#!/usr/bin/env python3
"""Flat timing and core clock skew across both levels"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


def fail(message):
    print(f"flat: FAIL {message}")
    sys.exit(1)


# The kit's clock gates (ICG*) have three arcs from CLK to GCLK: a falling
# one when "(ENA) + (!ENA * SE)", a falling one when "(!ENA * !SE)", and a
# rising and falling one with no condition. The timer drops the arc without
# a condition wherever another arc between the same pins has a condition
# that is 1, so with SE held at 1 (the root gates in shift mode) only the
# falling edge passes and the registers behind the gate are left untimed.
# The copy drops the first condition, which leaves the arcs of functional
# mode, where SE is 0, as they were.
GATE_CONDITION = re.compile(r'(related_pin : "CLK";\n)\s*sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\n'
                            r'(\s*timing_sense : positive_unate;\n\s*timing_type : combinational_fall;\n)'
                            r'\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')


def mend_clock_gates(kit, folder):
    text = pathlib.Path(kit).read_text()
    gates = len(re.findall(r"^\s*cell \(ICG", text, re.M))
    text, mended = GATE_CONDITION.subn(r"\1\2", text)
    if mended != gates:
        fail(f"{kit}: {mended} clock gate arcs mended for {gates} clock gates")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / pathlib.Path(kit).name
    partial = copy.with_name(copy.name + ".part")
    partial.write_text(text)
    os.replace(partial, copy)
    return str(copy)


def libraries(platform, pll_views, corner, gate_views=None):
    """Liberty files of a corner, the SEQ ones mended into gate_views if given"""
    folder = f"{platform}/lib/NLDM"
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        sequential = f"{folder}/asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
        if gate_views:
            need(sequential)
            sequential = mend_clock_gates(sequential, pathlib.Path(gate_views))
        files += [f"{folder}/asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"{folder}/asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
                  f"{folder}/asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"{folder}/asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz",
                  sequential]
    # the fakerams have one typical view, which the sessions derate by 10%
    files += [f"{folder}/{macro}.lib" for macro in
              ("fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64", "fakeram7_256x256", "fakeregfile_128x64")]
    files.append(f"{pll_views}/tpc_pll_{corner.lower()}.lib")
    return files


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing input {path}")


def run(command, environment, log, timeout):
    print(f"flat: {' '.join(command[-1:])} > {log}")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"no end within {timeout} s, see {log}")
    text = pathlib.Path(log).read_text()
    if status != 0 or re.search(r"^Error", text, re.M):
        fail(f"the session ended with {status} or an error, see {log}")
    return text


def estimate(args, build, gate_views):
    """SPEF of each level from its placement, once for all corners"""
    lefs = args.cell_lefs.split()
    spef = {}
    for level, definition, extra_lefs, extra_libs in (
            ("tpc_slice", args.slice_def, args.slice_macro_lefs.split(), []),
            ("tpc_top", args.top_def, args.top_macro_lefs.split(), [args.slice_lib])):
        need(definition, *extra_lefs, *extra_libs)
        spef[level] = str(build / f"{level}.estimate.spef")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(SCRIPTS / "estimate_spef.tcl")],
            {"ESTIMATE_LIBS": " ".join(libraries(args.platform, args.pll_views, "SS", gate_views) + extra_libs),
             "ESTIMATE_LEFS": " ".join(lefs + extra_lefs), "ESTIMATE_DEF": definition,
             "ESTIMATE_SPEF": spef[level], "PLATFORM_DIR": args.platform},
            build / f"{level}.estimate.log", 1800)
    return spef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["timing", "skew"], required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pll-views", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--routed", action="store_true", help="take extracted SPEF and propagate the clocks")
    parser.add_argument("--top-spef", help="routed: the top's SPEF, {corner} for SS or FF")
    parser.add_argument("--slice-spef", help="routed: the slice's SPEF, {corner} for SS or FF")
    parser.add_argument("--top-def", help="placed: the top's DEF")
    parser.add_argument("--slice-def", help="placed: the slice's DEF")
    parser.add_argument("--cell-lefs", default="")
    parser.add_argument("--slice-macro-lefs", default="")
    parser.add_argument("--top-macro-lefs", default="")
    parser.add_argument("--slice-lib", help="placed: the slice's Liberty, for the top's placement")
    parser.add_argument("--sdc", default="constraints/tpc_top.{mode}.sdc")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--propagate", action="store_true", help="propagate the clocks on a placement")
    parser.add_argument("--kit-clock-gates", action="store_true", help="load the kit's clock gate views unmended")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    need(args.top_netlist, args.slice_netlist)
    if args.check == "skew" and not (args.routed or args.propagate):
        fail("skew: a placed database has no clock tree; the skew needs the routed databases")
    modes = ["func"] if args.check == "skew" else args.modes.split(",")
    corners = args.corners.split(",")

    if args.kit_clock_gates:
        gate_views = None
        print("flat: the kit's clock gate views, unmended")
    else:
        gate_views = build / "liberty"
        print(f"flat: clock gate views mended in {gate_views}")

    if args.routed:
        spef = None
        kind = "extracted parasitics, clocks propagated through the built trees"
    else:
        spef = estimate(args, build, gate_views)
        kind = "parasitics estimated from placement, so every figure is an estimate"
        kind += ", clocks propagated through unbuilt trees" if args.propagate else ", ideal clocks"
    print(f"flat: {kind}")

    results = []
    skews = []
    for mode in modes:
        for corner in corners:
            top_spef = args.top_spef.format(corner=corner) if args.routed else spef["tpc_top"]
            slice_spef = args.slice_spef.format(corner=corner) if args.routed else spef["tpc_slice"]
            sdc = args.sdc.format(mode=mode)
            libs = libraries(args.platform, args.pll_views, corner, gate_views)
            need(top_spef, slice_spef, sdc, *libs)
            out = build / f"{mode}_{corner}"
            text = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPTS / "flat_timing.tcl")],
                       {"FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": str(out), "FLAT_LIBS": " ".join(libs),
                        "FLAT_NETLISTS": f"{args.slice_netlist} {args.top_netlist}",
                        "FLAT_ROUTED": "1" if args.routed or args.propagate else "0", "FLAT_SDC": sdc,
                        "FLAT_SLICE_SPEF": slice_spef, "FLAT_TOP_SPEF": top_spef},
                       f"{out}.log", 3600)
            match = re.search(r"^flat: result \S+ \S+ setup (\S+) hold (\S+) tns (\S+) loaded_unannotated (\d+) partial (\d+)", text, re.M)
            if not match:
                fail(f"no result line in {out}.log")
            setup, hold, tns = (float(value) for value in match.groups()[:3])
            unannotated, partial = int(match.group(4)), int(match.group(5))
            registers = {level: (int(timed), int(untimed)) for level, timed, untimed in
                         re.findall(r"^flat: registers (\S+) timed (\d+) untimed (\d+)", text, re.M)}
            if set(registers) != {"tpc_top", *SLICES}:
                fail(f"no register count of each level in {out}.log")
            results.append((mode, corner, setup, hold, tns, unannotated, partial, registers, out))
            skew = re.search(r"^flat: skew \S+ (\S+) over (\d+) registers, (.*)$", text, re.M)
            if mode == "func":
                if not skew:
                    fail(f"no skew line in {out}.log")
                skews.append((corner, float(skew.group(1)), int(skew.group(2)), skew.group(3)))

    failed = 0
    if args.check == "timing":
        for mode, corner, setup, hold, tns, unannotated, partial, registers, out in results:
            # An estimate skips some nets that a macro drives, so only an
            # extraction is held to annotating every loaded net.
            untimed = sum(count for _, count in registers.values())
            total = sum(timed + count for timed, count in registers.values())
            ok = setup >= 0 and hold >= 0 and (unannotated == 0 or not args.routed) and untimed == 0 \
                and all(timed for timed, _ in registers.values())
            failed += not ok
            levels = ", ".join(f"{level} {timed} of {timed + count}" for level, (timed, count) in registers.items())
            print(f"flat: {'PASS' if ok else 'FAIL'} {mode} {corner}: setup {setup:+.1f} ps (TNS {tns:.1f} ps), "
                  f"hold {hold:+.1f} ps, {untimed} of {total} registers untimed ({levels} timed), "
                  f"{unannotated} loaded nets without parasitics, "
                  f"{partial} top nets into a slice partly annotated; paths in {out}")
    else:
        for corner, spread, sinks, where in skews:
            ok = spread <= args.skew_limit
            failed += not ok
            print(f"flat: {'PASS' if ok else 'FAIL'} core clock skew {corner}: {spread:.1f} ps over {sinks} registers "
                  f"of both levels (at most {args.skew_limit:g} ps); {where}")
    count = len(results) if args.check == "timing" else len(skews)
    print(f"flat: paths through the SRAMs rest on their typical views derated by 10%, so they are estimates")
    print(f"flat: {count - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
