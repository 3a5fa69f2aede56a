#!/usr/bin/env python3
"""Plant one fault at a time in copies of a placed or routed top and see its floorplan check fail on each."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def component_at(text, name):
    match = re.search(rf"^(\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", text, re.M)
    return match


def place_component(text, name, x, y):
    match = component_at(text, name)
    if not match:
        return text
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def move_component(text, name, dx, dy):
    match = component_at(text, name)
    if not match:
        return text
    return place_component(text, name, int(match.group(2)) + dx, int(match.group(3)) + dy)


def turn_component(text, name, orient):
    return re.sub(rf"^(\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )\w+", rf"\g<1>{orient}",
                  text, count=1, flags=re.M)


def pin_place(text, name):
    return re.search(rf"^\s*- {re.escape(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)


def move_pin(text, name, x, y):
    match = pin_place(text, name)
    if not match:
        return text
    return text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]


def slice_to_r0(text):
    return turn_component(text, "u_slice1", "N")


def axi_pin_south(text):
    match = pin_place(text, "s_axil_awvalid")
    return move_pin(text, "s_axil_awvalid", match.group(1), 96) if match else text


def scan_pin_south(text):
    match = pin_place(text, "scan_in[0]")
    return move_pin(text, "scan_in[0]", match.group(1), 96) if match else text


def swap_west_pins(text):
    first, second = pin_place(text, "msg_valid"), pin_place(text, "msg_ready")
    if not first or not second:
        return text
    text = move_pin(text, "msg_valid", second.group(1), second.group(2))
    return move_pin(text, "msg_ready", first.group(1), first.group(2))


def copy_off_centre(text):
    return move_component(text, r"g_schema\[0\].u_port.u_ram.u_ram", 2 * units(text), 0)


def copy_turned(text):
    return turn_component(text, r"g_schema\[1\].u_port.u_ram.u_ram", "N")


def column_apart(text):
    return move_component(text, "u_slice0", 0, 6 * units(text))


def wider_die(text):
    def widen(match):
        x1, y1, x2, y2 = (int(value) for value in match.groups())
        return f"DIEAREA ( {x1} {y1} ) ( {x1 + (x2 - x1) * 6 // 5} {y2} )"
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", widen, text, count=1)


def cell_into_keep_out(text):
    # a buffer 1 um west of u_slice2, inside its 2.16 um keep-out
    slice_at = component_at(text, "u_slice2")
    buffer = re.search(r"^\s*- (\S+) BUFx\w+ \+ PLACED", text, re.M)
    if not slice_at or not buffer:
        return text
    return place_component(text, buffer.group(1), int(slice_at.group(2)) - units(text),
                           int(slice_at.group(3)) + 20 * units(text))


def swap_flops(text):
    lines = text.splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.startswith("chain 1 ")), None)
    if start is None:
        return text
    lines[start + 10], lines[start + 11] = lines[start + 11], lines[start + 10]
    return "".join(lines)


def layers_to_m8(text):
    return re.sub(r"^set top_routing_layer M7$", "set top_routing_layer M8", text, flags=re.M)


def channel_limit_20(text):
    return re.sub(r"^set max_channel_width .*$", "set max_channel_width 20.0", text, flags=re.M)


def placement_cut_short(text):
    return re.sub(r"^(\s*- u_slice0 verifier_slice \+ (?:PLACED|FIXED) \( -?\d+) -?\d+ \)", r"\1 )", text,
                  count=1, flags=re.M)


def component_count_off(text):
    return re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", text,
                  count=1, flags=re.M)


def chain_header_cut(text):
    return re.sub(r"^(chain 1 \S+ \S+) \d+$", r"\1", text, count=1, flags=re.M)


def no_def(text):
    return None


# fault, file it is planted in, how, and the item that must fail
FAULTS = [
    ("u_slice1 turned to R0", "def", slice_to_r0, "slice orientation"),
    ("s_axil_awvalid on the south edge", "def", axi_pin_south, "pin sides"),
    ("scan_in[0] on the south edge", "def", scan_pin_south, "pin sides"),
    ("msg_valid and msg_ready swapped", "def", swap_west_pins, "west order"),
    ("copy 0 2 um off the centre line", "def", copy_off_centre, "copy placement"),
    ("copy 1 facing away from u_slice1", "def", copy_turned, "copy placement"),
    ("u_slice0 6 um further north", "def", column_apart, "channels"),
    ("die 20% wider", "def", wider_die, "outline"),
    ("buffer inside the keep-out of u_slice2", "def", cell_into_keep_out, "keep-outs"),
    ("two flops swapped in chain 1", "chains", swap_flops, "scan chains"),
    ("routing up to M8 in the settings", "settings", layers_to_m8, "routing layers"),
    ("channels up to 20 um in the settings", "settings", channel_limit_20, "channels"),
]

# inputs that the check cannot read, on which it must fail as a whole
INPUTS = [
    ("no DEF", "def", no_def, "inputs"),
    ("u_slice0 placed with one coordinate", "def", placement_cut_short, "inputs"),
    ("COMPONENTS count one above the items", "def", component_count_off, "inputs"),
    ("chain 1 listed without its length", "chains", chain_header_cut, "inputs"),
]


def run_check(checker, inputs):
    command = [sys.executable, str(checker), "--settings", str(inputs["settings"]), "--def", str(inputs["def"]),
               "--slice-lef", str(inputs["slice_lef"]), "--west-pins", str(inputs["west_pins"]),
               "--chains", str(inputs["chains"])]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--west-pins", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cases", choices=("faults", "inputs"), default="faults")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    clean = {"settings": Path(args.settings), "def": Path(args.def_file), "slice_lef": Path(args.slice_lef),
             "west_pins": Path(args.west_pins), "chains": Path(args.chains)}
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    status, report = run_check(args.checker, clean)
    (work / "clean.txt").write_text(report)
    if "FAIL  inputs:" in report or status not in (0, 1):
        print(f"MISS  the check cannot read the clean inputs (exit {status}, see {work}/clean.txt)")
        return 1

    # A fault only counts as caught where its item passes on the clean inputs. The planted copy is
    # removed once judged, because a routed top's DEF is large.
    cases = FAULTS if args.cases == "faults" else INPUTS
    missed = 0
    for index, (fault, kind, plant, item) in enumerate(cases):
        if item != "inputs" and f"PASS  {item}:" not in report:
            print(f"MISS  {fault}: {item} does not pass on the clean inputs")
            missed += 1
            continue
        original = clean[kind].read_text()
        planted = plant(original)
        if planted == original:
            print(f"MISS  {fault}: the fault could not be planted in {clean[kind]}")
            missed += 1
            continue
        folder = work / f"{index}"
        folder.mkdir()
        inputs = dict(clean)
        inputs[kind] = folder / clean[kind].name
        if planted is not None:
            inputs[kind].write_text(planted)
        status, output = run_check(args.checker, inputs)
        (folder / "report.txt").write_text(output)
        inputs[kind].unlink(missing_ok=True)
        line = next((line for line in output.splitlines() if line.startswith(f"FAIL  {item}:")), None)
        if status == 1 and line:
            print(f"PASS  {fault}: {line[:200]}")
        else:
            print(f"MISS  {fault}: exit {status}, {item} did not fail (see {folder}/report.txt)")
            missed += 1

    print(f"{len(cases) - missed} of {len(cases)} {'planted faults' if args.cases == 'faults' else 'bad inputs'} "
          f"failed the check")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
