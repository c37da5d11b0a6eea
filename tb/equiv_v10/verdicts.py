import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
wanted = {"design": 1, "pins": 0, "fifo": 0, "fifo_rtl": 0, "fifo_control": 1}
gated = {line.split(":")[0] for line in (folder / "ungated/moved.txt").read_text().splitlines() if line}
failed = False

for job, want in wanted.items():
    status = int((folder / f"{job}.status").read_text())
    seconds = (folder / f"{job}.time").read_text().strip()
    report = json.loads((folder / job / "eqcheck.json").read_text())
    diagnosis = report.get("diagnosis") or {}
    differing = {point["golden"] for point in diagnosis.get("failing", [])}
    line = f"{job}: exit {status} (want {want}) after {seconds} s, {report['verdict']}"
    if differing:
        line += f", differs at {len(differing)}: {' '.join(sorted(differing))}"
    if diagnosis.get("undecided"):
        line += f", {diagnosis['undecided']} points not decided"
    ok = status == want
    if job == "design":
        ok = ok and differing == gated
        if differing != gated:
            line += f" (want exactly the gated pins: {' '.join(sorted(gated))})"
    print(("PASS  " if ok else "FAIL  ") + line)
    failed |= not ok

sys.exit(1 if failed else 0)
