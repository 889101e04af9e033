# ==============================================================================
# liberty_corner_swap.py : hand-off views whose fast timing model is wrong
# ==============================================================================
#
#   python3 tests/cases/liberty_corner_swap.py VIEWS OUT [header|delays]
#
# Copies the views folder VIEWS (written by make handoff) to OUT and spoils
# rigel_acq_fast.lib there, as a model written with the wrong corner loaded
# would be:
#   header  the slow model under the fast name, nominal 1.08 V and 125 C
#   delays  the slow model's tables under the fast model's header (1.32 V,
#           -40 C), the case that a session with both corners loaded gives
# scripts/handoff_manifest.py write must refuse both.

import re
import shutil
import sys
from pathlib import Path

views, out = Path(sys.argv[1]), Path(sys.argv[2])
case = sys.argv[3] if len(sys.argv) > 3 else "delays"
if case not in ("header", "delays"):
    sys.exit("liberty_corner_swap: case is header or delays, not %s" % case)
if out.exists():
    shutil.rmtree(out)
shutil.copytree(views, out, ignore=shutil.ignore_patterns("*.gds", "*.spef", "*.v", "*_manifest.txt"))

slow = (out / "rigel_acq_slow.lib").read_text()
text = slow.replace("library (rigel_acq_slow)", "library (rigel_acq_fast)")
if case == "delays":
    text = re.sub(r"nom_temperature(\s*):\s*125\.0;", r"nom_temperature\1: -40.0;", text)
    text = re.sub(r"nom_voltage(\s*):\s*1\.08;", r"nom_voltage\1: 1.32;", text)
    if "-40.0;" not in text or "1.32;" not in text:
        sys.exit("liberty_corner_swap: no slow header found to rewrite in %s" % views)
(out / "rigel_acq_fast.lib").write_text(text)
print("liberty_corner_swap: %s case written to %s" % (case, out))
