# ==============================================================================
# sram_pin_antenna.py : antenna data of the macro pins in a database
# ==============================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/sram_pin_antenna.py --odb 6_final.odb
#
# check_antennas, in the flow and in sign-off, judges a net into a macro with
# the gate and diffusion areas that the macro's abstract states and that the
# database carries. This check reads them for every macro master placed in
# the database: each input pin must carry a gate area and each output pin a
# diffusion area, or the nets at that pin would be judged without the macro's
# side. It fails on a missing database, on a database with no macro, and on
# any pin without its area.

import argparse
import os
import sys

import odb


def fail(message):
    print("SRAM PIN ANTENNA FAIL: %s" % message)
    sys.exit(1)


def areas(entries):
    return [area for area, _layer in entries if area > 0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        fail("no database %s" % arguments.odb)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail("no design in %s" % arguments.odb)

    placed = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            placed.setdefault(master.getName(), []).append(inst.getName())
    if not placed:
        fail("no macro is placed in %s" % arguments.odb)

    problems = 0
    for name in sorted(placed):
        master = db.findMaster(name)
        inputs = outputs = covered_inputs = covered_outputs = 0
        gate = []
        diffusion = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            direction = mterm.getIoType()
            if direction == "INPUT":
                inputs += 1
                found = []
                if mterm.hasDefaultAntennaModel():
                    found = areas(mterm.getDefaultAntennaModel().getGateArea())
                if not found:
                    problems += 1
                    print("FAIL  %s/%s: input pin without a gate area" % (name, mterm.getName()))
                else:
                    covered_inputs += 1
                gate.extend(found)
            elif direction == "OUTPUT":
                outputs += 1
                found = areas(mterm.getDiffArea())
                if not found:
                    problems += 1
                    print("FAIL  %s/%s: output pin without a diffusion area" % (name, mterm.getName()))
                else:
                    covered_outputs += 1
                diffusion.extend(found)
        if inputs == 0:
            problems += 1
            print("FAIL  %s: no input pin" % name)
        print("%s (%d placed): %d of %d inputs with a gate area (%s um2 a layer), "
              "%d of %d outputs with a diffusion area (%s um2)"
              % (name, len(placed[name]), covered_inputs, inputs, span(gate),
                 covered_outputs, outputs, span(diffusion)))
    if problems:
        fail("%d macro pins without antenna data" % problems)
    print("SRAM PIN ANTENNA PASS: every macro pin carries its antenna area")


def span(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return "%.5g" % low if low == high else "%.5g to %.5g" % (low, high)


main()
