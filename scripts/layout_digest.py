#!/usr/bin/env python3
"""Digest of a layout's instances: every component of a DEF, fill included, as a line of
name, master, x, y and orientation, sorted by name, and the SHA-256 of those lines joined
by newlines. A metal-only change may start only from a layout that matches its record."""
import argparse
import collections
import hashlib
import os
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
OPTIONS = {"EEQMASTER", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT", "GENERATE",
           "FOREIGN"}
KINDS = ("fill", "tap", "spare", "macro", "other")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SHOWN = 10
SIMPLE = re.compile(r"\s*- (\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT) \S+)* \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) "
                    r"(N|S|E|W|FN|FS|FE|FW)(?: \+ REGION \S+)? ;\s*")


class DigestError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.level = None
        self.units = 1000
        self.kinds = dict.fromkeys(KINDS, 0)
        self.entries = []
        self.read()
        self.entries.sort()
        for previous, entry in zip(self.entries, self.entries[1:]):
            if previous[0] == entry[0]:
                raise DigestError(f"{self.path}: component {entry[0]} appears twice")
        self.lines = [f"{name} {master} {place}" for name, master, place, status in self.entries]
        for (spare, master), count in collections.Counter(
                (name.startswith("spare_"), master) for name, master, place, status in self.entries).items():
            self.kinds["spare" if spare else master_kind(master)] += count
        self.status = collections.Counter(status for name, master, place, status in self.entries)
        self.text = "\n".join(self.lines)
        self.sha256 = hashlib.sha256(self.text.encode("utf-8", "surrogateescape")).hexdigest()

    def read(self):
        if not os.path.isfile(self.path):
            raise DigestError(f"{self.path} does not exist")
        declared = None
        words = []
        start = 0
        keep = self.entries.append
        with open(self.path, encoding="utf-8", errors="surrogateescape") as source:
            for number, line in enumerate(source, start=1):
                if declared is None:
                    header = line.split()
                    if header[:1] == ["DESIGN"] and len(header) >= 2:
                        self.level = header[1]
                    elif header[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(header) >= 4:
                        self.units = int(header[3])
                    elif header[:1] == ["COMPONENTS"]:
                        if len(header) != 3 or header[2] != ";" or not header[1].isdigit():
                            raise DigestError(f"{self.path}:{number}: cannot read the header '{line.strip()}'")
                        declared = int(header[1])
                    continue

                # one component a line, as the router writes them
                if not words:
                    match = SIMPLE.fullmatch(line)
                    if match:
                        name, master, status, x, y, orientation = match.groups()
                        try:
                            keep((name, master, self.place(x, y, orientation), status))
                        except ValueError:
                            raise DigestError(f"{self.path}:{number}: {name} is off the nanometre grid") from None
                        continue

                for word in line.split():
                    if not words and word == "END":
                        if line.split()[:2] != ["END", "COMPONENTS"]:
                            raise DigestError(f"{self.path}:{number}: cannot read '{line.strip()}'")
                        if len(self.entries) != declared:
                            raise DigestError(f"{self.path}: the header declares {declared} components, "
                                              f"the section holds {len(self.entries)}")
                        if self.level is None:
                            raise DigestError(f"{self.path} names no DESIGN")
                        return
                    if not words:
                        start = number
                    if word == ";":
                        keep(self.parse(words, start))
                        words = []
                    else:
                        words.append(word)
        raise DigestError(f"{self.path}: no complete COMPONENTS section")

    def parse(self, words, number):
        def unparsed():
            return DigestError(f"{self.path}:{number}: cannot read component '{' '.join(words)}'")

        if len(words) < 3 or words[0] != "-" or words[1] == "+" or words[2] == "+":
            raise unparsed()
        status = "UNPLACED"
        place = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise unparsed()
            option = words[index + 1]
            if option in PLACEMENTS:
                field = words[index + 2:index + 7]
                if place or len(field) != 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTATIONS:
                    raise unparsed()
                try:
                    place = self.place(field[1], field[2], field[4])
                except ValueError:
                    raise unparsed() from None
                status = option
                index += 7
            elif option == "UNPLACED":
                if place:
                    raise unparsed()
                index += 2
            elif option in OPTIONS:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise unparsed()
        return words[1], words[2], place or "unplaced", status

    def place(self, x, y, orientation):
        return f"{self.nanometres(x)} {self.nanometres(y)} {orientation}"

    # coordinates in nanometres, so that the digest does not depend on the DEF's units
    def nanometres(self, word):
        if self.units == 1000:
            return int(word)
        value = int(word) * 1000
        if value % self.units:
            raise ValueError(word)
        return value // self.units

    def counts(self):
        return " ".join(f"{name}={self.kinds[name]}" for name in KINDS)

    def record_line(self):
        return f"{self.level} {self.path} {len(self.lines)} {self.sha256} {self.counts()}"

    def summary(self):
        status = ", ".join(f"{name.lower()} {count}" for name, count in sorted(self.status.items()))
        kinds = ", ".join(f"{name} {self.kinds[name]}" for name in KINDS)
        return (f"{self.level} {self.path}\n"
                f"  instances {len(self.lines)}: {kinds}\n"
                f"  status: {status}\n"
                f"  sha256 {self.sha256}")

    def write_lines(self, folder):
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, f"{self.level}.lines")
        with open(path, "w", encoding="utf-8", errors="surrogateescape", newline="") as out:
            out.write(self.text)
        return path


def master_kind(master):
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "tap"
    if not STANDARD_CELL.search(master):
        return "macro"
    return "other"


def read_record(path):
    if not os.path.isfile(path):
        raise DigestError(f"no record at {path}")
    levels = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4 or not fields[2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                raise DigestError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] in levels:
                raise DigestError(f"{path}:{number}: level {fields[0]} recorded twice")
            counts = {}
            for field in fields[4:]:
                key, _, value = field.partition("=")
                if key not in KINDS or not value.isdigit():
                    raise DigestError(f"{path}:{number}: cannot read '{field}'")
                counts[key] = int(value)
            levels[fields[0]] = {"path": fields[1], "count": int(fields[2]), "sha256": fields[3], "kinds": counts}
    if not levels:
        raise DigestError(f"{path} records no level")
    return levels


def differences(saved, current):
    def by_name(lines):
        return [(line.split(" ", 1)[0], line.split(" ", 1)[1]) for line in lines]

    old, new = by_name(saved), by_name(current)
    found = []
    i = j = 0
    while i < len(old) or j < len(new):
        if j == len(new) or (i < len(old) and old[i][0] < new[j][0]):
            found.append(f"{old[i][0]}  recorded {old[i][1]}, missing here")
            i += 1
        elif i == len(old) or new[j][0] < old[i][0]:
            found.append(f"{new[j][0]}  not recorded, here {new[j][1]}")
            j += 1
        else:
            if old[i][1] != new[j][1]:
                found.append(f"{old[i][0]}  recorded {old[i][1]}, here {new[j][1]}")
            i += 1
            j += 1
    return found


def compare(layout, levels, saved_folder):
    recorded = levels.get(layout.level)
    if recorded is None:
        print(f"FAIL base {layout.level}: the record holds no line for this level")
        return False
    if recorded["count"] == len(layout.lines) and recorded["sha256"] == layout.sha256:
        print(f"base {layout.level} matches the record: {len(layout.lines)} instances, sha256 {layout.sha256}")
        return True

    print(f"FAIL base {layout.level}: {layout.path} differs from the record of {recorded['path']}")
    print(f"  instances {len(layout.lines)} here, {recorded['count']} recorded")
    for name in KINDS:
        if name in recorded["kinds"] and recorded["kinds"][name] != layout.kinds[name]:
            print(f"  {name} {layout.kinds[name]} here, {recorded['kinds'][name]} recorded")
    print(f"  sha256 {layout.sha256} here, {recorded['sha256']} recorded")
    saved = os.path.join(saved_folder, f"{layout.level}.lines") if saved_folder else None
    if not saved or not os.path.isfile(saved):
        print(f"  no saved instance lines{' at ' + saved if saved else ''}, so the instances cannot be named")
        return False
    with open(saved, "rb") as source:
        saved_text = source.read()
    if hashlib.sha256(saved_text).hexdigest() != recorded["sha256"]:
        print(f"  the instance lines at {saved} are not those of the record, so the instances cannot be named")
        return False
    saved_lines = saved_text.decode("utf-8", "surrogateescape").split("\n") if saved_text else []
    found = differences(saved_lines, layout.lines)
    print(f"  {len(found)} {'instance differs' if len(found) == 1 else 'instances differ'} from {saved}"
          f"{':' if len(found) <= SHOWN else f', the first {SHOWN}:'}")
    for line in found[:SHOWN]:
        print(f"  {line}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--record", metavar="FILE", help="write the digest of each DEF to this record")
    parser.add_argument("--compare", metavar="FILE", help="compare each DEF with its level's line in this record")
    parser.add_argument("--lines", metavar="FOLDER", help="write each level's instance lines to FOLDER/LEVEL.lines")
    parser.add_argument("--saved", metavar="FOLDER", help="instance lines written with the record, to name differences")
    args = parser.parse_args()
    if args.record and args.compare:
        parser.error("--record and --compare exclude each other")

    try:
        levels = read_record(args.compare) if args.compare else None
        layouts = []
        for path in args.defs:
            layout = Layout(path)
            if any(other.level == layout.level for other in layouts):
                raise DigestError(f"{path}: level {layout.level} given twice")
            layouts.append(layout)
            if args.lines:
                layout.write_lines(args.lines)
    except (DigestError, OSError, ValueError) as error:
        print(f"FAIL layout digest: {error}")
        return 1

    for layout in layouts:
        print(layout.summary())
    if args.record:
        os.makedirs(os.path.dirname(args.record) or ".", exist_ok=True)
        with open(args.record, "w") as out:
            out.write("# generated by scripts/layout_digest.py\n")
            out.write("# level, DEF, instances, SHA-256 of the sorted instance lines, instances of each kind\n")
            for layout in layouts:
                out.write(layout.record_line() + "\n")
    if args.compare:
        matched = [compare(layout, levels, args.saved) for layout in layouts]
        return 0 if all(matched) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
