# Bench fault case setup
import json
import re
import sys
import tomllib
from pathlib import Path


def fail(text):
    print(f"bench_case: {text}")
    sys.exit(1)


def quote(value):
    return json.dumps(value)


if len(sys.argv) != 3:
    fail("usage: bench_case.py CASE OUT_DIR")
case = Path(sys.argv[1])
out = Path(sys.argv[2])

# Read the case: level, bench top and the plusargs that plant the fault
fields = {}
plusargs = None
for line in case.read_text().splitlines():
    match = re.match(r"#\s*(Level|Bench|Expect):\s*(.+)$", line)
    if match:
        fields[match.group(1)] = match.group(2).strip()
    elif line.strip() and not line.startswith("#"):
        if plusargs is not None:
            fail(f"{case} has more than one plusargs line")
        plusargs = line.strip()
for key in ("Level", "Bench", "Expect"):
    if key not in fields:
        fail(f"{case} has no '# {key}:' line")
if plusargs is None:
    fail(f"{case} has no plusargs line")

level_toml = Path("signoff") / f"{fields['Level']}.toml"
text = level_toml.read_text()
config = tomllib.loads(text)
design_path = Path(config["design"])
design = json.loads(design_path.read_text())
out.mkdir(parents=True, exist_ok=True)

# Keep the configuration but drop every extra bench section
kept = []
skipping = False
for line in text.splitlines():
    if line.startswith("["):
        skipping = line.strip() == "[[extra_bench]]"
    if not skipping:
        kept.append(line)
text = "\n".join(kept) + "\n"
case_design = out / "design.json"
text, count = re.subn(r'(?m)^design = .*$', f"design = {quote(str(case_design))}", text)
if count != 1:
    fail(f"{level_toml} has no single design line")

# Run the fault in the bench that the case names, and a short run elsewhere
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == fields["Bench"]]
# signoff runs extra benches only in its coverage check
if design["bench"]["top"] == fields["Bench"]:
    design["bench"]["plusargs"] = [plusargs]
    check = "bench"
elif benches:
    check = "coverage"
    design["bench"]["plusargs"] = ["+test=config"]
    bench = benches[0]
    text += "\n[[extra_bench]]\n"
    text += f"top = {quote(bench['top'])}\n"
    text += "files = [\n" + "".join(f"  {quote(name)},\n" for name in bench["files"]) + "]\n"
    text += f"plusargs = [{quote(plusargs)}]\n"
else:
    fail(f"{level_toml} has no bench {fields['Bench']}")

case_design.write_text(json.dumps(design, indent=1) + "\n")
(out / "case.toml").write_text(text)
(out / "expect.txt").write_text(fields["Expect"] + "\n")
(out / "check.txt").write_text(check + "\n")
print(f"bench_case: {case.name} runs {fields['Bench']} of {fields['Level']} with {plusargs}, in signoff's {check} check")
