# ==============================================================================
# sram_lef_no_antenna.py : a database whose SRAM abstract has no antenna data
# ==============================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit tests/cases/sram_lef_no_antenna.py OUT_FOLDER
#
# Writes into OUT_FOLDER a run-time copy of the SRAM abstract without its
# ANTENNA statements (the copy stays in the work folder and is not
# committed), and a database with the technology and that copy read and one
# SRAM placed. scripts/sram_pin_antenna.py must fail on OUT_FOLDER/case.odb.
# With KEEP=1 in the environment the copy keeps its antenna data, and the
# check must pass.

import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
keep = os.environ.get("KEEP") == "1"
with open(os.path.join(PLATFORM, SRAM + ".lef")) as source:
    lines = [line for line in source if keep or not line.lstrip().startswith("ANTENNA")]
copy = os.path.join(out, SRAM + ".lef")
with open(copy, "w") as target:
    target.writelines(lines)

db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(PLATFORM, "sg13g2_tech.lef"))
library = odb.read_lef(db, copy)
chip = odb.dbChip_create(db, db.getTech())
block = odb.dbBlock_create(chip, "case")
inst = odb.dbInst_create(block, db.findMaster(SRAM), "sram")
inst.setPlacementStatus("PLACED")
odb.write_db(db, os.path.join(out, "case.odb"))
print("sram_lef_no_antenna: %s written (antenna data %s)" % (os.path.join(out, "case.odb"),
                                                            "kept" if keep else "removed"))
