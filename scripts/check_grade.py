#!/usr/bin/env python3
"""Hold the inputs of an own check to the speed grade it is run for."""

import argparse
import json
import os
import re
import sys
import tomllib

CLOCK = "clk_core"
GRADE_FILE = "grade"
TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

# Scan shift runs clk_core at its own period, so a shift mode's constraints
# are held only to the grade's constraints folder.
CORE_MODES = ("func", "mbist")


class InputError(Exception):
    pass


def same_ps(first, second):
    return abs(first - second) < 1e-3


def design_clock_ps(design):
    try:
        with open(design) as design_file:
            clock = json.load(design_file)["clocks"][0]
        period_ps = float(clock["period_ns"]) * 1e3
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise InputError(f"cannot read the first clock of {design}: {error}")
    if clock.get("port") != CLOCK:
        raise InputError(f"the first clock of {design} is {clock.get('port')}, not {CLOCK}")
    return period_ps


def design_sdc_folder(design):
    try:
        with open(design) as design_file:
            sdc = json.load(design_file)["flow"]["sdc"][0]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise InputError(f"cannot read the flow constraints of {design}: {error}")
    return os.path.dirname(os.path.normpath(sdc))


# GRADE FILE
def grade_text(grade, design):
    return f"grade {grade}\ndesign {design}\n{CLOCK}_ps {design_clock_ps(design):g}\n"


def write_grade_file(path, grade, design):
    text = grade_text(grade, design)
    try:
        with open(path) as old:
            if old.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as new:
        new.write(text)
    os.replace(path + ".new", path)


def read_grade_file(path):
    fields = {}
    try:
        with open(path) as grade_file:
            lines = grade_file.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        match = re.fullmatch(r"(grade|design|clk_core_ps) (\S+)", line)
        if not match or match.group(1) in fields:
            raise InputError(f"{path} has the unparsed line '{line}'")
        fields[match.group(1)] = match.group(2)
    if set(fields) != {"grade", "design", "clk_core_ps"}:
        raise InputError(f"{path} lacks {sorted({'grade', 'design', 'clk_core_ps'} - set(fields))}")
    try:
        fields["clk_core_ps"] = float(fields["clk_core_ps"])
    except ValueError:
        raise InputError(f"{path} has the unparsed period {fields['clk_core_ps']}")
    return fields


# CONSTRAINTS
def tcl_words(line):
    # Words of one command, with bracketed and braced groups kept whole
    words, current, depth = [], "", 0
    for char in line:
        if char in " \t" and depth == 0:
            if current:
                words.append(current)
            current = ""
            continue
        depth += char in "[{"
        depth -= char in "]}"
        current += char
    if current:
        words.append(current)
    return words


def commands(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, tcl_words(line)


def option(words, name):
    if name in words:
        index = words.index(name)
        if index + 1 < len(words):
            return words[index + 1]
    return None


class SdcReader:
    """Follows sourced files as Tcl would and keeps the last clk_core period."""

    def __init__(self):
        self.unit_ps = None
        self.period_ps = None
        self.files = []

    def read(self, path):
        if len(self.files) > 20:
            raise InputError(f"sources nest too deep at {path}")
        try:
            lines = list(commands(path))
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        self.files.append(path)
        for number, words in lines:
            where = f"{path}:{number}"
            if words[0] == "set_units":
                unit = option(words, "-time")
                match = re.fullmatch(r"(\d*\.?\d*)(fs|ps|ns|us)", unit or "")
                if not match:
                    raise InputError(f"{where}: unparsed time unit {unit}")
                self.unit_ps = float(match.group(1) or 1) * TIME_UNITS_PS[match.group(2)]
            elif words[0] == "create_clock":
                self.clock(words, where)
            elif words[0] == "source":
                self.read(self.sourced(words, path, where))

    def clock(self, words, where):
        name = option(words, "-name")
        if name is None:
            ports = [re.fullmatch(r"\[get_ports \{?(\w+)\}?\]", word) for word in words]
            name = next((match.group(1) for match in ports if match), None)
        if name is None:
            raise InputError(f"{where}: a clock without a name or port")
        if name != CLOCK:
            return
        period = option(words, "-period")
        try:
            value = float(period)
        except (TypeError, ValueError):
            raise InputError(f"{where}: unparsed period {period} of {CLOCK}")
        if self.unit_ps is None:
            raise InputError(f"{where}: {CLOCK} is created before any set_units -time")
        self.period_ps = value * self.unit_ps

    def sourced(self, words, path, where):
        if len(words) != 2:
            raise InputError(f"{where}: unparsed source command")
        target = words[1]
        match = re.fullmatch(r"\[file join \[file dirname \[info script\]\]((?:\s+[\w.-]+)+)\]", target)
        if match:
            return os.path.normpath(os.path.join(os.path.dirname(path), *match.group(1).split()))
        if re.fullmatch(r"[\w./-]+", target):
            return target
        raise InputError(f"{where}: unparsed source path {target}")


def sdc_clock_ps(path):
    reader = SdcReader()
    reader.read(path)
    if reader.period_ps is None:
        raise InputError(f"no create_clock of {CLOCK} in {path} or the files it sources")
    return reader.period_ps


# CHECKS
class GradeCheck:
    def __init__(self, grade, design, build):
        self.grade = grade
        self.design = design
        self.build = build
        self.period_ps = design_clock_ps(design)
        self.items = 0
        self.faults = 0
        self.defines = {}

    def report(self, subject, problems, fine):
        self.items += 1
        if problems:
            self.faults += 1
            print(f"grade check: FAIL  {subject}: {'; '.join(problems)}")
        else:
            print(f"grade check: ok    {subject}: {fine}")

    def period_problems(self, period_ps):
        if same_ps(period_ps, self.period_ps):
            return []
        return [f"{CLOCK} {period_ps:g} ps, the {self.grade} grade's is {self.period_ps:g} ps"]

    def check_build(self):
        path = os.path.join(self.build, GRADE_FILE)
        try:
            fields = read_grade_file(path)
        except InputError as error:
            self.report(f"grade file {path}", [str(error)], "")
            return
        problems = []
        if fields["grade"] != self.grade:
            problems.append(f"names grade {fields['grade']}, not {self.grade}")
        if os.path.normpath(fields["design"]) != os.path.normpath(self.design):
            problems.append(f"names design {fields['design']}, not {self.design}")
        problems += self.period_problems(fields["clk_core_ps"])
        self.report(f"grade file {path}", problems, f"{fields['grade']}, {CLOCK} {fields['clk_core_ps']:g} ps")

    def check_sdc(self, path, label="sdc", folder=None):
        try:
            period_ps = sdc_clock_ps(path)
        except InputError as error:
            self.report(f"{label} {path}", [str(error)], "")
            return
        problems = self.period_problems(period_ps)
        # Two grades at one period are told apart by their constraints folder alone.
        if folder is not None and os.path.dirname(os.path.normpath(path)) != folder:
            problems.append(f"not in the {self.grade} grade's {folder}")
        self.report(f"{label} {path}", problems, f"{CLOCK} {period_ps:g} ps")

    def grade_folder(self, path):
        # The nearest folder above the path that holds a grade file
        folder = os.path.dirname(os.path.abspath(path))
        while True:
            if os.path.isfile(os.path.join(folder, GRADE_FILE)):
                return folder
            parent = os.path.dirname(folder)
            if parent == folder:
                return None
            folder = parent

    def file_problems(self, path):
        if not path.strip():
            return ["no file given"]
        problems = []
        if not os.path.isfile(path):
            problems.append("missing")
        folder = self.grade_folder(path)
        if folder is None:
            return problems + [f"no grade file above it, it must lie in {self.build}"]
        shown = os.path.relpath(folder)
        try:
            named = read_grade_file(os.path.join(folder, GRADE_FILE))["grade"]
        except InputError as error:
            return problems + [str(error)]
        inside = os.path.isdir(self.build) and os.path.samefile(folder, self.build)
        if not inside:
            problems.append(f"lies in {shown}, whose grade file names {named}, not in {self.build}")
        elif named != self.grade:
            problems.append(f"lies in {shown}, whose grade file names {named}, not {self.grade}")
        return problems

    def check_file(self, path, label="input"):
        self.report(f"{label} {path}", self.file_problems(path), f"in {self.build}")

    def check_period_ns(self, text):
        try:
            period_ps = float(text) * 1e3
        except ValueError:
            self.report(f"bench period '{text}' ns", ["unparsed"], "")
            return
        self.report(f"bench period {text} ns", self.period_problems(period_ps), f"{CLOCK} {period_ps:g} ps")

    def check_signoff(self, path):
        try:
            with open(path, "rb") as config_file:
                config = tomllib.load(config_file)
            design = config["design"]
            modes = {mode["name"]: mode["sdc"] for mode in config["mode"]}
            files = config["files"]
        except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
            self.report(f"sign-off configuration {path}", [f"cannot read it: {error}"], "")
            return

        problems = []
        if not os.path.isfile(design):
            problems.append("missing")
        elif not os.path.samefile(design, self.design):
            problems.append(f"not the {self.grade} grade's {self.design}")
        self.report(f"sign-off design {design}", problems, f"the {self.grade} grade's")

        try:
            folder = design_sdc_folder(self.design)
        except InputError as error:
            self.report(f"design {self.design}", [str(error)], "")
            return
        for mode in CORE_MODES:
            if mode not in modes:
                self.report(f"sign-off mode {mode}", ["missing"], "")
        for mode, sdcs in modes.items():
            for sdc in sdcs:
                if os.path.dirname(os.path.normpath(sdc)) != folder:
                    self.report(f"sign-off {mode} sdc {sdc}", [f"not in the {self.grade} grade's {folder}"], "")
                elif mode in CORE_MODES:
                    self.check_sdc(sdc, f"sign-off {mode} sdc")
                else:
                    self.report(f"sign-off {mode} sdc {sdc}", [], f"in {folder}")

        values = dict(config.get("vars", {}))
        values.update(self.defines)
        for kind, path in sorted(files.items()):
            names = re.findall(r"\$(\w+)", path)
            unknown = [name for name in names if name not in values]
            if unknown:
                self.report(f"sign-off {kind} {path}", [f"no value for ${unknown[0]}"], "")
                continue
            for name in names:
                path = path.replace(f"${name}", str(values[name]))
            self.check_file(path, f"sign-off {kind}")

    def verdict(self):
        if self.faults:
            print(f"grade check: FAIL, {self.faults} of {self.items} items do not follow the {self.grade} grade")
            return 1
        print(f"grade check: PASS, {self.items} items follow the {self.grade} grade")
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--design", required=True, help="the grade's design description")
    parser.add_argument("--build", help="the grade's build folder")
    parser.add_argument("--write", metavar="FILE", help="write the grade file and check nothing")
    parser.add_argument("--sdc", action="append", default=[], help="constraints that run clk_core at the core period")
    parser.add_argument("--file", action="append", default=[], help="a netlist, DEF or other build output")
    parser.add_argument("--period-ns", help="the period the bench runs the core clock at")
    parser.add_argument("--signoff-config")
    parser.add_argument("-D", "--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a value for a variable of the sign-off configuration, as sign-off takes it")
    args = parser.parse_args()

    try:
        if args.write:
            write_grade_file(args.write, args.grade, args.design)
            return 0
        if not args.build:
            parser.error("--build is needed to check")
        check = GradeCheck(args.grade, args.design, args.build)
        for define in args.define:
            name, equals, value = define.partition("=")
            if not equals or not name:
                raise InputError(f"-D {define} is not NAME=VALUE")
            check.defines[name] = value
        sdc_folder = design_sdc_folder(args.design) if args.sdc else None
    except InputError as error:
        print(f"grade check: FAIL, {error}")
        return 1

    print(f"grade check: {args.grade} grade, {CLOCK} {check.period_ps:g} ps from {args.design}, "
          f"build folder {args.build}")
    check.check_build()
    for path in args.sdc:
        check.check_sdc(path, folder=sdc_folder)
    for path in args.file:
        check.check_file(path)
    if args.period_ns is not None:
        check.check_period_ns(args.period_ns)
    if args.signoff_config:
        check.check_signoff(args.signoff_config)
    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
