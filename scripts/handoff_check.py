#!/usr/bin/env python3
"""Check a hand-off folder: every view of every level, its file list, and SDC that stands alone."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SDC_COMMANDS = {
    "current_design", "set_units", "set_hierarchy_separator",
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock", "set_clock_sense",
    "set_sense", "set_clock_gating_check", "set_ideal_network", "set_ideal_latency",
    "set_ideal_transition", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_max_time_borrow",
    "set_min_pulse_width", "set_data_check", "group_path", "set_case_analysis",
    "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_timing_derate", "set_operating_conditions", "set_wire_load_model",
    "set_wire_load_mode", "set_driving_cell", "set_drive", "set_input_transition",
    "set_load", "set_fanout_load", "set_port_fanout_number", "set_resistance",
    "set_max_transition", "set_max_capacitance", "set_min_capacitance", "set_max_fanout",
    "set_max_area",
}
QUERY_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers",
    "list",
}


class TclScanner:
    """Splits Tcl text into commands, with the commands nested in brackets."""

    def __init__(self, text):
        self.text = text
        self.at = 0
        self.line = 1
        self.found = []  # (line, name, nested, text of the command)
        self.variables = []  # (line, name)

    def peek(self):
        return self.text[self.at] if self.at < len(self.text) else ""

    def advance(self):
        char = self.text[self.at]
        self.at += 1
        if char == "\n":
            self.line += 1
        return char

    def script(self, nested=False):
        while self.at < len(self.text):
            self.skip_space(newlines=True)
            char = self.peek()
            if char == "":
                return
            if nested and char == "]":
                self.advance()
                return
            if char == "#":
                while self.peek() not in ("", "\n"):
                    self.advance()
                continue
            self.command(nested)
        if nested:
            raise ValueError(f"line {self.line}: unclosed [")

    def skip_space(self, newlines):
        while True:
            char = self.peek()
            if char in (" ", "\t") or (newlines and char in ("\n", ";")):
                self.advance()
            elif char == "\\" and self.text[self.at + 1:self.at + 2] == "\n":
                self.advance()
                self.advance()
            else:
                return

    def command(self, nested):
        line = self.line
        start = self.at
        words = []
        while True:
            self.skip_space(newlines=False)
            char = self.peek()
            if char in ("", "\n", ";") or (nested and char == "]"):
                break
            words.append(self.word(nested))
        if words:
            self.found.append((line, words[0], nested, self.text[start:self.at].strip()))

    def word(self, nested):
        char = self.peek()
        if char == "{":
            return self.braced()
        quoted = char == '"'
        if quoted:
            self.advance()
        value = []
        while True:
            char = self.peek()
            if char == "":
                break
            if quoted and char == '"':
                self.advance()
                break
            if not quoted and (char in (" ", "\t", "\n", ";") or (nested and char == "]")):
                break
            if not quoted and char == "\\" and self.text[self.at + 1:self.at + 2] == "\n":
                break
            if char == "\\":
                value.append(self.advance())
                if self.peek():
                    value.append(self.advance())
                continue
            if char == "[":
                self.advance()
                self.script(nested=True)
                value.append("[...]")
                continue
            if char == "$":
                self.advance()
                match = re.match(r"\{[^}]*\}|[A-Za-z0-9_:]+", self.text[self.at:])
                name = match.group(0) if match else ""
                self.variables.append((self.line, name))
                self.at += len(name)
                continue
            value.append(self.advance())
        return "".join(value)

    def braced(self):
        depth = 0
        value = []
        while self.peek():
            char = self.advance()
            if char == "\\" and self.peek():
                value.append(char + self.advance())
                continue
            if char == "{":
                depth += 1
                if depth == 1:
                    continue
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return "".join(value)
            value.append(char)
        raise ValueError(f"line {self.line}: unclosed {{")


def sdc_faults(path, label):
    """What keeps an SDC from standing alone, one line each."""
    text = path.read_text(errors="replace")
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        if "/opt" in line:
            faults.append(f"{label}:{number}: path under /opt")
        if "-reference_pin" in line:
            faults.append(f"{label}:{number}: port delay counts from a reference pin, not a number")
    scanner = TclScanner(text)
    try:
        scanner.script()
    except ValueError as error:
        faults.append(f"{label}: unparsed, {error}")
        return faults
    for line, name, nested, command in scanner.found:
        if name == "source":
            faults.append(f"{label}:{line}: source reads another file: {command[:80]}")
        elif nested and name not in QUERY_COMMANDS:
            faults.append(f"{label}:{line}: unknown command {name} (in brackets)")
        elif not nested and name not in SDC_COMMANDS:
            faults.append(f"{label}:{line}: unknown command {name}")
    for line, name in scanner.variables:
        faults.append(f"{label}:{line}: variable ${name}, which only a Tcl session can give")
    if not any(name == "create_clock" for _, name, _, _ in scanner.found):
        faults.append(f"{label}: no create_clock")
    return faults


def expected_files(levels, corners, modes):
    files = []
    for level in levels:
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
        names += [f"{level}_{corner}.lib" for corner in corners]
        names += [f"{level}_{corner}.spef" for corner in corners]
        names += [f"{level}.{mode}.{corner}.sdc" for mode in modes for corner in corners]
        files += [f"{level}/{name}" for name in names]
    return files


def head(path, size):
    with path.open("rb") as stream:
        return stream.read(size)


def format_fault(path, name):
    """Whether the file looks like its kind of view of this level."""
    level = name.split("/")[0]
    suffix = path.suffix
    if suffix == ".gds":
        return None if head(path, 4) == b"\x00\x06\x00\x02" else "no GDS header record"
    if suffix == ".spef":
        start = head(path, 400).decode(errors="replace")
        if not start.startswith("*SPEF") or f'*DESIGN "{level}"' not in start:
            return f"no SPEF header for design {level}"
        return None
    text = path.read_text(errors="replace")
    patterns = {
        ".lef": rf"^MACRO {level}\s*$",
        ".lib": rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)",
        ".v": rf"^\s*module\s+{level}\b",
        ".sdc": rf"^current_design {level}\s*$",
    }
    if not re.search(patterns[suffix], text, re.MULTILINE):
        return f"no {patterns[suffix]!r}"
    return None


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise ValueError(f"MANIFEST:{number}: not 'path size sha256': {line}")
        entries[fields[0]] = (int(fields[1]), fields[2])
    return entries


def check_folder(folder, levels, corners, modes, write_manifest):
    faults = []
    names = expected_files(levels, corners, modes)
    present = {}
    for name in names:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
            continue
        if path.stat().st_size == 0:
            faults.append(f"{name}: empty")
            continue
        fault = format_fault(path, name)
        if fault:
            faults.append(f"{name}: {fault}")
        if path.suffix == ".sdc":
            faults += sdc_faults(path, name)
        present[name] = path
    for level in levels:
        for path in sorted((folder / level).glob("*")) if (folder / level).is_dir() else []:
            name = f"{level}/{path.name}"
            if name not in names:
                faults.append(f"{name}: not a hand-off view")

    sums = {name: (path.stat().st_size, digest(path)) for name, path in present.items()}
    manifest = folder / "MANIFEST"
    if write_manifest:
        if faults:
            return faults
        with manifest.open("w") as stream:
            stream.write("# Hand-off views, written by scripts/handoff_check.py: path, size in bytes, sha256\n")
            for name in names:
                size, sha = sums[name]
                stream.write(f"{name} {size} {sha}\n")
        print(f"handoff: {manifest}, {len(names)} files")
        return faults

    if not manifest.is_file():
        return faults + ["MANIFEST: missing"]
    try:
        listed = read_manifest(manifest)
    except ValueError as error:
        return faults + [str(error)]
    listed = {name: value for name, value in listed.items() if name.split("/")[0] in levels}
    for name, value in sums.items():
        if name not in listed:
            faults.append(f"{name}: not in MANIFEST")
        elif listed[name] != value:
            faults.append(f"{name}: differs from MANIFEST (size {value[0]}, listed {listed[name][0]})")
    for name in listed:
        if name not in names:
            faults.append(f"{name}: in MANIFEST but not a hand-off view")
    return faults


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("inputs", "outputs") or fields[1] not in ("max", "min"):
            raise ValueError(f"{path.name}:{number}: not 'group side slack': {line}")
        slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    return slacks


def compare_faults(project_path, handoff_path, tolerance):
    """The hand-off SDC may time port paths tighter than the project's, never looser."""
    faults = []
    label = handoff_path.name
    try:
        project = read_slacks(project_path)
        handoff = read_slacks(handoff_path)
    except (OSError, ValueError) as error:
        return [f"{label}: {error}"]
    for key in [(group, side) for group in ("inputs", "outputs") for side in ("max", "min")]:
        before, after = project.get(key), handoff.get(key)
        name = f"{key[0]} {key[1]}"
        if before is None or after is None:
            faults.append(f"{label}: {name}: no slack (project {before}, hand-off {after})")
            continue
        print(f"{label}: {name}: project {before:.3f} ps, hand-off {after:.3f} ps ({after - before:+.3f})")
        if after > before + tolerance:
            faults.append(f"{label}: {name}: hand-off slack {after:.3f} ps over the project's {before:.3f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, help="hand-off folder of one revision")
    parser.add_argument("--levels", default="", help="levels in the folder, space-separated")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--write-manifest", action="store_true", help="write MANIFEST if every view passes")
    parser.add_argument("--sdc", type=Path, nargs="*", default=[], help="SDC files to check alone")
    parser.add_argument("--compare", type=Path, nargs=2, action="append", default=[],
                        metavar=("PROJECT", "HANDOFF"), help="port slacks under the project's SDC and the hand-off's")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps of slack that rounding may add")
    options = parser.parse_args()

    faults = []
    for project, handoff in options.compare:
        faults += compare_faults(project, handoff, options.tolerance)
    for path in options.sdc:
        if not path.is_file():
            faults.append(f"{path.name}: missing")
        else:
            faults += sdc_faults(path, path.name)
    if options.dir:
        levels = options.levels.split()
        if not levels:
            parser.error("--dir needs --levels")
        faults += check_folder(options.dir, levels, options.corners.split(), options.modes.split(),
                               options.write_manifest)
    elif not options.sdc and not options.compare:
        parser.error("give --dir, --sdc or --compare")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"handoff check: {len(faults)} faults")
        return 1
    print(f"handoff check: PASS ({options.dir or ' '.join(map(str, options.sdc)) or 'port slacks'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
