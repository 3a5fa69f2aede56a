#!/usr/bin/env python3
"""Plant faults one at a time in copies of the hand-off views and see the read-back fail on each."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

PLACE_STEPS = "chip place"
TIMING_SS_STEPS = "chip sdc_func_SS timing_func_SS flat_SS"
FLAT_STEPS = "flat_SS flat_FF"


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        raise RuntimeError(f"cannot plant {what}: the view has no {old!r}")
    return text.replace(old, new, 1)


def lef_pin(text):
    """msg_data[7] leaves the abstract."""
    match = re.search(r"  PIN msg_data\[7\]\n.*?  END msg_data\[7\]\n", text, re.S)
    if not match:
        raise RuntimeError("cannot plant lef_pin: no PIN msg_data[7]")
    return text[:match.start()] + text[match.end():]


def lef_layer(text):
    """msg_valid moves from M4 to M3."""
    match = re.search(r"(  PIN msg_valid\n.*?LAYER )M4( ;.*?  END msg_valid\n)", text, re.S)
    if not match:
        raise RuntimeError("cannot plant lef_layer: no M4 shape of msg_valid")
    return text[:match.start()] + match.group(1) + "M3" + match.group(2) + text[match.end():]


def group_end(text, start):
    """Index after the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def liberty_arc(text):
    """The setup arc of msg_valid leaves the SS view."""
    pin = text.index('pin("msg_valid")')
    end = group_end(text, pin)
    setup = text.index("timing_type : setup_rising;", pin, end)
    start = text.rindex("timing()", pin, setup)
    stop = group_end(text, start)
    return text[:start] + text[stop:]


def sdc_line(text):
    """A port delay cut off in the middle of its port list."""
    marker = "#" * 79 + "\n# Environment"
    cut = "set_input_delay 470.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {msg_valid}\n"
    return replace_once(text, marker, cut + marker, "sdc_line")


def spef_blocks(text):
    return [match for match in re.finditer(r"^\*D_NET (\S+) [^\n]*\n(.*?)^\*END\n", text, re.S | re.M)]


def spef_net(text):
    """The first slice net with three or more instance pins loses its parasitics."""
    for match in spef_blocks(text):
        if len(re.findall(r"^\*I ", match.group(2), re.M)) >= 3:
            return text[:match.start()] + text[match.end():]
    raise RuntimeError("cannot plant spef_net: no net with three pins")


def spef_unknown(text):
    """A copy of the first net under a name that the design does not have."""
    match = spef_blocks(text)[0]
    copy = match.group(0).replace(f"*D_NET {match.group(1)} ", "*D_NET readback_no_such_net ", 1)
    copy = copy.replace(f"{match.group(1)}:", "readback_no_such_net:")
    return text[:match.end()] + copy + text[match.end():]


def netlist_cell(text):
    """One slice scan flop names a master that the kit does not have."""
    match = re.search(r"^ (SDFHx1_ASAP7_75t_L) ", text, re.M)
    if not match:
        raise RuntimeError("cannot plant netlist_cell: no SDFHx1_ASAP7_75t_L")
    return text[:match.start(1)] + "SDFHx1_ASAP7_75t_Q" + text[match.end(1):]


def gds_cell(source, target):
    """The definition of SDFHx1_ASAP7_75t_L leaves the layout, and its references stay."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell("SDFHx1_ASAP7_75t_L")
    if cell is None:
        raise RuntimeError("cannot plant gds_cell: no SDFHx1_ASAP7_75t_L in the layout")
    cell.clear_shapes()
    cell.clear_insts()
    cell.ghost_cell = True
    layout.write(target)


def reference_late(text):
    """Every figure of the fast corner 20 ps later than the layout has it."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split(",")
        if len(fields) == 7 and fields[2] == "FF":
            for column in (3, 5, 6):
                fields[column] = f"{float(fields[column]) + 20:.1f}"
            lines[index] = ",".join(fields) + "\n"
    return "".join(lines)


def reference_row(text):
    """A row that names no mode, clock or corner, such as a stray origin line."""
    return text + "R9,12_eco.odb,,(salado_mv,22:33,2026-12-23,UTC),on\n"


# name, view, planting, steps, what the FAIL line must say
FAULTS = (
    ("lef_pin", "salado_mv.lef", lef_pin, PLACE_STEPS, r"missing pin.*msg_data\[7\]"),
    ("lef_layer", "salado_mv.lef", lef_layer, PLACE_STEPS, r"msg_valid on M3"),
    ("liberty_arc", "salado_mv_ss.lib", liberty_arc, TIMING_SS_STEPS, r"missing arc.*msg_valid \(setup\)"),
    ("liberty_missing", "salado_mv_ff.lib", None, "chip sdc_func_FF timing_func_FF",
     r"missing file.*salado_mv_ff\.lib"),
    ("sdc_line", "salado_mv.func.sdc", sdc_line, "chip sdc_func_SS flat_SS", r"unreadable line"),
    ("spef_net", "verifier_slice.spef", spef_net, FLAT_STEPS, r"loaded nets have no parasitics"),
    ("spef_unknown", "verifier_slice.spef", spef_unknown, FLAT_STEPS,
     r"reading both levels flat.*readback_no_such_net"),
    ("netlist_cell", "verifier_slice.v", netlist_cell, "flat_SS gds", r"SDFHx1_ASAP7_75t_Q"),
    ("gds_cell", "salado_mv.gds", gds_cell, "gds", r"places SDFHx1_ASAP7_75t_L .* no definition"),
)


def copy_views(handoff, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in sorted(os.listdir(handoff)):
        path = os.path.join(handoff, name)
        if os.path.isfile(path):
            os.symlink(os.path.realpath(path), os.path.join(folder, name))


def plant(folder, view, planting):
    target = os.path.join(folder, view)
    source = os.path.realpath(target)
    os.unlink(target)
    if planting is None:
        return
    if planting is gds_cell:
        gds_cell(source, target)
        return
    with open(source, errors="surrogateescape") as original:
        text = original.read()
    changed = planting(text)
    if changed == text:
        raise RuntimeError(f"planting in {view} changed nothing")
    with open(target, "w", errors="surrogateescape") as copy:
        copy.write(changed)


def read_back(args, folder, steps):
    command = args.make.split() + ["handoff-readback", f"HANDOFF={folder}"]
    if steps:
        command.append(f"READBACK_STEPS={steps}")
    run = subprocess.run(command, capture_output=True, text=True)
    lines = (run.stdout + run.stderr).splitlines()
    return run.returncode, [line for line in lines if line.startswith("FAIL ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--make", required=True, help="make command that has the handoff-readback target")
    args = parser.parse_args()

    handoff = os.path.abspath(args.handoff)
    work = os.path.abspath(args.work)
    has_reference = os.path.isfile(os.path.join(handoff, "port_reference.csv"))
    faults = list(FAULTS)
    if has_reference:
        faults.append(("reference_missing", "port_reference.csv", None, "chip sdc_func_FF timing_func_FF",
                       r"no port reference for FF"))
        faults.append(("reference_late", "port_reference.csv", reference_late, "chip sdc_func_FF flat_FF",
                       r"port reference of \w+ in func at FF .* the flat read at"))
        faults.append(("reference_row", "port_reference.csv", reference_row, "chip sdc_func_FF",
                       r"port_reference.csv: unreadable row"))
    failed = 0
    start = time.time()

    # planted faults
    for name, view, planting, steps, expected in faults:
        folder = os.path.join(work, name)
        copy_views(handoff, folder)
        try:
            plant(folder, view, planting)
        except (RuntimeError, OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        status, lines = read_back(args, folder, steps)
        found = [line for line in lines if re.search(expected, line)]
        if status != 0 and found:
            print(f"pass {name} ({view}, steps {steps}): {found[0]}")
        else:
            print(f"FAIL {name} ({view}): the read-back gave status {status} and no FAIL line matching {expected!r}"
                  + (f", only {lines[:2]}" if lines else ""))
            failed += 1

    # clean copy
    # Without a port reference table the clean copy must fail for the fast corner's reference alone.
    folder = os.path.join(work, "clean")
    copy_views(handoff, folder)
    status, lines = read_back(args, folder, None)
    problems = [line for line in lines if not line.startswith("FAIL handoff-readback")]
    expected_only = [line for line in problems
                     if not re.search(r"no port reference for FF|no chip constraints of the \w+ mode at FF", line)]
    if has_reference and status == 0:
        print("pass clean: every step of the read-back passes on the unchanged views")
    elif not has_reference and status != 0 and problems and not expected_only:
        print(f"pass clean: without port_reference.csv only the fast corner's timing fails ({len(problems)} lines "
              f"naming the missing reference), and every other step passes")
    else:
        print(f"FAIL clean: the read-back of the unchanged views gave status {status}: {problems[:3]}")
        failed += 1

    cases = len(faults) + 1
    print(f"{'FAIL' if failed else 'PASS'} handoff-readback-selftest: {cases - failed} of {cases} cases as expected "
          f"in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
