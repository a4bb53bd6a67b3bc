#!/usr/bin/env python3
# The RTL is copied with only the default of CDC_DEPTH changed; the committed design is untouched
import json
import pathlib
import re
import shutil
import subprocess
import sys

depth = int(sys.argv[1])
root = pathlib.Path(__file__).resolve().parent.parent
work = pathlib.Path("build") / f"depth{depth}"
shutil.rmtree(root / work, ignore_errors=True)
(root / work / "rtl").mkdir(parents=True)

design = json.loads((root / "designs/mms_top_lp.json").read_text())
files = []
for name in design["files"]:
    source = root / name
    target = work / "rtl" / source.name
    text = source.read_text()
    if source.name == "mms_port.sv":
        text, count = re.subn(r"parameter int CDC_DEPTH = \d+", f"parameter int CDC_DEPTH = {depth}", text)
        if count != 1:
            sys.exit("CDC_DEPTH default not found in mms_port.sv")
    (root / target).write_text(text)
    files.append(str(target))
design["files"] = files
design["bench"]["plusargs"] = ["+test=workload"]
(root / work / "mms_top.json").write_text(json.dumps(design, indent=2))

config = (root / "signoff/mms_top_lp.toml").read_text()
config = config.replace('design = "designs/mms_top_lp.json"', f'design = "{work}/mms_top.json"')
(root / work / "mms_top.toml").write_text(config)

result = subprocess.run(["signoff", "run", str(work / "mms_top.toml"), "--only", "design,bench",
                         "--out", str(work / "signoff"), "-j", "4"], cwd=root)
log = root / work / "signoff/bench/run.test=workload.log"
figure = re.findall(r"FIGURE line_gbps (\S+)", log.read_text()) if log.exists() else []
print(f"CDC_DEPTH {depth}: line_gbps {figure[-1] if figure else 'missing'}")
sys.exit(result.returncode if figure else 1)
