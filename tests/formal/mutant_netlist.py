#!/usr/bin/env python3
"""The sign-off mutants check's netlist, with its mutant select split into two fixed modules

usage: tests/formal/mutant_netlist.py MUTANTS_DIR WORK_DIR CHANGE [BAD_BIT]

signoff_select turns no mutant on and signoff_select_mutant only the one whose change in
mutants.csv is CHANGE, written as there but without the RTL line number ("FILE: ..."). The
tool numbers its mutants anew with every draw, so the number is read from the matching row.
A BAD_BIT moves that mutant's stuck bit up the same sum.
"""
import csv
import re
import sys


def fail(message):
    print(f"mutant netlist: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: mutant_netlist.py MUTANTS_DIR WORK_DIR CHANGE [BAD_BIT]")
    mutants_dir, work_dir, change = sys.argv[1:4]
    bad_bit = int(sys.argv[4]) if len(sys.argv) == 5 else None

    # Mutant number, by its place and change
    # An edit higher up in the RTL file moves the line number that mutants.csv gives, so the
    # line is left out of the match.
    try:
        with open(f"{mutants_dir}/mutants.csv", newline="") as table:
            rows = list(csv.DictReader(table))
    except (OSError, csv.Error) as error:
        fail(f"can't read mutants.csv: {error}")
    if not rows or not {"number", "verdict", "change"} <= set(rows[0]):
        fail("mutants.csv has no rows with number, verdict and change")
    found = [row for row in rows if re.sub(r"^([^:]+):\d+: ", r"\1: ", row["change"] or "") == change]
    if not found:
        fail(f"no mutant in mutants.csv has the change {change}")
    if len(found) > 1:
        numbers = " ".join(row["number"] for row in found)
        fail(f"{len(found)} mutants in mutants.csv ({numbers}) have the change {change}, not 1")
    number = int(found[0]["number"])
    change = found[0]["change"]
    print(f"mutant {number}: {found[0]['verdict']}, {change}")

    try:
        text = open(f"{mutants_dir}/mutated.v").read()
    except OSError as error:
        fail(f"can't read mutated.v: {error}")

    # Select bus of the mutants
    instances = re.findall(r"^\s*signoff_select\s+\S+\s*\(\s*\.on\((\S+?)\)\s*\);", text, re.M)
    if len(instances) != 1:
        fail(f"{len(instances)} instances of signoff_select in mutated.v, not 1")
    select = re.escape(instances[0])
    modules = list(re.finditer(r"^module signoff_select\(output \[(\d+):0\] on\);.*?^endmodule\n",
                               text, re.M | re.S))
    if len(modules) != 1:
        fail(f"{len(modules)} definitions of signoff_select in mutated.v, not 1")
    select_width = int(modules[0].group(1)) + 1
    if number >= select_width:
        fail(f"mutant {number} has no select bit")
    text = text.replace(modules[0].group(0), "")

    # The mutant's one cell must hold one bit of a sum at 0
    uses = re.findall(rf"^.*\b{select}\[{number}\].*$", text, re.M)
    if len(uses) != 1:
        fail(f"select bit {number} is used {len(uses)} times in mutated.v, not once")
    cell = re.fullmatch(rf"  assign (\S+) = (\S+)\[(\d+)\] & ~\({select}\[{number}\]\);", uses[0])
    if not cell:
        fail(f"mutant {number} is not a bit held at 0: {uses[0].strip()}")
    held, total, bit = cell.group(1), cell.group(2), int(cell.group(3))
    drivers = re.findall(rf"^  assign {re.escape(total)} = (.+ \+ .+);$", text, re.M)
    if len(drivers) != 1:
        fail(f"{total} is not driven by one adder in mutated.v")
    declared = re.findall(rf"^  wire \[(\d+):0\] {re.escape(total)};$", text, re.M)
    if len(declared) != 1:
        fail(f"no declaration of {total} in mutated.v")
    top_bit = int(declared[0])
    pin = re.search(r"pin Y, bit (\d+) of (\d+)\)$", change)
    if not pin or (int(pin.group(1)), int(pin.group(2))) != (bit, top_bit + 1):
        fail(f"the netlist holds bit {bit} of {top_bit + 1}, which is not the change in mutants.csv")
    print(f"mutant {number}: {held} = {total}[{bit}] & ~{instances[0]}[{number}],"
          f" where {total} = {drivers[0]}")

    # Bad case: the same select holds another bit of the sum
    if bad_bit is not None:
        if not bit < bad_bit <= top_bit:
            fail(f"bit {bad_bit} can't stand in for bit {bit} of {total}")
        text = text.replace(uses[0], f"  assign {held} = {total}[{bit}];")
        text = text.replace(f"  assign {total} = {drivers[0]};",
                            f"  assign {total} = ({drivers[0]})"
                            f" & ~{{ {instances[0]}[{number}], {bad_bit}'h0 }};")
        print(f"bad case: {total}[{bad_bit}] held at 0 by select bit {number},"
              f" and {total}[{bit}] left alone")

    with open(f"{work_dir}/netlist.v", "w") as netlist:
        netlist.write(text)
    with open(f"{work_dir}/select.v", "w") as modules_file:
        modules_file.write(f"module signoff_select(output [{select_width - 1}:0] on);\n"
                           f"  assign on = {select_width}'d0;\n"
                           "endmodule\n"
                           f"module signoff_select_mutant(output [{select_width - 1}:0] on);\n"
                           f"  assign on = {select_width}'d1 << {number};\n"
                           "endmodule\n")


main()
