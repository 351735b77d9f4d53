#!/usr/bin/env python3
"""Run release 1.2's own comparison scripts on small made-up inputs.

Each script must pass on a good pair and fail on a bad one: the wiring
comparison on a moved clock wire and on an unlisted change, the netlist
comparison on a rewired pin, the splice on a net whose connections
changed, and the drop sites on a map without the needed columns. Runs in
CI, where no layout is built.
"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via_a + RECT M2 ( -10 -10 ) ( 10 10 ) + RECT M3 ( -10 -10 ) ( 10 10 ) ;
END VIAS
COMPONENTS 2 ;
    - u1 BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 160 + SHAPE STRIPE ( 500 0 ) ( 500 10000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( u1 A ) ( u2 A ) + USE CLOCK
      + ROUTED M5 ( {clock} 1000 ) ( {clock} 3000 ) ;
    - data ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 {data} ) ( 3000 {data} ) via_a ;
END NETS
END DESIGN
"""

NETLIST = """module top (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_L u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u2 (.A({pin}), .Y(y));
endmodule
"""

failures = []


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def expect(label, command, passes):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    ok = (result.returncode == 0) == passes
    print(f"{'pass' if ok else 'FAIL'}: {label} ({'passes' if result.returncode == 0 else 'fails'})")
    if not ok:
        failures.append(label)
        print(result.stdout + result.stderr)


def main():
    with tempfile.TemporaryDirectory() as folder:
        before = write(folder, "before.def", DEF.format(clock=2000, data=1500))
        data_moved = write(folder, "data.def", DEF.format(clock=2000, data=1600))
        clock_moved = write(folder, "clock.def", DEF.format(clock=2100, data=1500))
        listed = write(folder, "listed.txt", "data\n")
        wiring = os.path.join(ROOT, "scripts", "compare_wiring.py")
        expect("wiring: a listed data net rerouted", [wiring, "--before", before, "--after", data_moved,
                                                       "--expect", listed], True)
        expect("wiring: a clock net moved", [wiring, "--before", before, "--after", clock_moved], False)
        expect("wiring: an unlisted net rerouted", [wiring, "--before", before, "--after", data_moved,
                                                     "--expect", write(folder, "none.txt", "other\n")], False)

        netlists = os.path.join(ROOT, "scripts", "compare_netlists.py")
        good = write(folder, "a.v", NETLIST.format(pin="n1"))
        reordered = write(folder, "b.v", NETLIST.format(pin="n1").replace(
            "  input a;\n  output y;\n", "  output y;\n  input a;\n"))
        rewired = write(folder, "c.v", NETLIST.format(pin="a"))
        expect("netlists: ports in another order", [netlists, good, reordered], True)
        expect("netlists: a pin rewired", [netlists, good, rewired], False)

        splice = os.path.join(ROOT, "flow", "pcl_top_eco2", "splice.py")
        out = os.path.join(folder, "out.def")
        report = os.path.join(folder, "splice.txt")
        expect("splice: rerouted wiring of a listed net", [splice, "--base", before, "--routed", data_moved,
                                                            "--nets", listed, "--out", out, "--report", report], True)
        rewired_def = write(folder, "rewired.def", DEF.format(clock=2000, data=1600).replace(
            "- data ( u1 Y ) ( u2 A )", "- data ( u1 Y ) ( u2 B )"))
        expect("splice: a net with other connections", [splice, "--base", before, "--routed", rewired_def,
                                                         "--nets", listed, "--out", out, "--report", report], False)

        sites = os.path.join(ROOT, "flow", "pcl_top_eco2", "drop_sites.py")
        ir = os.path.join(folder, "ir")
        os.mkdir(ir)
        for net, volts in (("VDD", "0.686"), ("VSS", "0.014")):
            write(ir, f"{net}.voltage.csv", "Instance,Terminal,Layer,X location,Y location,Voltage\n"
                  f"u1,{net},M1,2.4,188.19,{volts}\nu2,{net},M1,300.0,160.0,{'0.699' if net == 'VDD' else '0.001'}\n")
        expect("drop sites: one worst cell a net", [sites, "--ir", ir, "--source", "a test map", "--supply", "0.7",
                                                     "--threshold", "1.7", "--out", os.path.join(folder, "s.txt")], True)
        write(ir, "VSS.voltage.csv", "Instance,X,Y,Voltage\nu1,2.4,188.19,0.014\n")
        expect("drop sites: a map without its columns", [sites, "--ir", ir, "--source", "a test map", "--supply",
                                                          "0.7", "--threshold", "1.7", "--out",
                                                          os.path.join(folder, "s.txt")], False)
    print(f"eco2 check self-test: {'FAIL, ' + ', '.join(failures) if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
