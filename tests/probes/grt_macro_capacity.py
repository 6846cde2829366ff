#!/usr/bin/env python3
"""Global-route capacity over one slice, with its obstructions given three ways.

Places one ptw_slice on a 200 x 130 um die with a single two-pin net, runs
OpenROAD's global router and prints the resources that it reports for M5
to M7:
  abstract      the slice's abstract as written (M5 and M6 obstructions in the macro)
  no-m5-m6      the abstract without its M5 and M6 obstructions
  block-m5-m6   that copy, with the same rectangles as routing obstructions of the die
The first shows how much M7 the router takes away above the macro's M6
obstructions; the last is what the top's flow now does.

usage: grt_macro_capacity.py ABSTRACT.lef WORK_DIR
"""
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
ORIGIN = (10.044, 10.26)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lef, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    route_lef = os.path.join(work, "no_m5_m6.lef")
    obstructions = os.path.join(work, "obstructions.txt")
    script = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "ptw_top", "slice_route_lef.py")
    subprocess.run([sys.executable, script, lef, route_lef, obstructions, "M5", "M6"], check=True)
    blockages = []
    for line in open(obstructions):
        layer, x1, y1, x2, y2 = line.split()
        x1, x2 = (round((float(v) + ORIGIN[0]) * 1000) for v in (x1, x2))
        y1, y2 = (round((float(v) + ORIGIN[1]) * 1000) for v in (y1, y2))
        blockages.append(f"- LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    base = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 130000 ) ;
COMPONENTS 1 ;
- u_slice ptw_slice + FIXED ( {round(ORIGIN[0] * 1000)} {round(ORIGIN[1] * 1000)} ) N ;
END COMPONENTS
PINS 2 ;
- a + NET n1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 1000 1000 ) N ;
- b + NET n1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 199000 129000 ) N ;
END PINS
NETS 1 ;
- n1 ( PIN a ) ( PIN b ) ;
END NETS
"""
    cases = {
        "abstract": (lef, base + "END DESIGN\n"),
        "no-m5-m6": (route_lef, base + "END DESIGN\n"),
        "block-m5-m6": (route_lef, base + f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages)
                        + "\nEND BLOCKAGES\nEND DESIGN\n"),
    }
    print(f"{'case':12s} {'M5':>9s} {'M6':>9s} {'M7':>9s}")
    for name, (macro_lef, def_text) in cases.items():
        def_file = os.path.join(work, f"{name}.def")
        tcl_file = os.path.join(work, f"{name}.tcl")
        open(def_file, "w").write(def_text)
        open(tcl_file, "w").write(f"""read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef
read_lef {PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef {macro_lef}
read_def {def_file}
source {PLATFORM}/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
global_route -verbose -allow_congestion
""")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", tcl_file],
                                capture_output=True, text=True, timeout=900)
        found = dict(re.findall(r"^(M[5-7])\s+\w+\s+(\d+)\s+\d+\s+[\d.]+%", result.stdout, re.M))
        if result.returncode or set(found) != {"M5", "M6", "M7"}:
            sys.exit(f"FAIL case {name}: router exit {result.returncode}, resources {found}")
        print(f"{name:12s} {found['M5']:>9s} {found['M6']:>9s} {found['M7']:>9s}")


if __name__ == "__main__":
    main()
