import re
import sys

netlist_path, out_path, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(netlist_path).read()

gate = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+ \\(u_\w+)\.g_gate(\d)\.u_gate\.u_cell\s*\((.*?)\);", re.S)
moved = []
for match in gate.finditer(text):
    unit, port, pins = match.group(1), match.group(2), match.group(3)
    clock = re.search(r"\.CLK\(([^)]*)\)", pins).group(1).strip()
    gated = re.search(r"\.GCLK\(([^)]*)\)", pins).group(1).strip()
    loads = len(re.findall(r"\(\s*" + re.escape(gated) + r"\s*\)", text))
    if loads != 2:
        sys.exit(f"{unit} port {port}: gated clock {gated} has {loads - 1} loads, want 1")

    macro = re.compile(r"(\\" + re.escape(unit) + r"\.u_mem\s*\((?:(?!\);).)*?\.clk" + port + r"\()"
                       + re.escape(gated) + r"(\))", re.S)
    text, found = macro.subn(lambda m: m.group(1) + clock + m.group(2), text)
    if found != 1:
        sys.exit(f"{unit} port {port}: pin clk{port} of {unit}.u_mem is not on {gated}")
    moved.append(f"{unit}.u_mem.clk{port}: {gated} -> {clock}")

if len(moved) != count:
    sys.exit(f"{len(moved)} gated macro clock pins found, want {count}")

open(out_path, "w").write(text)
print("\n".join(moved))
