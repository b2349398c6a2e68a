#!/usr/bin/env python3
"""A speed grade's vector folder against the 1.0 GHz grade's: equal but for the REVISION reads."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import Unreadable, run  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# hex digits per line of each vector file
DIGITS = {"core_in.hex": 74, "core_out.hex": 76, "ring_in.hex": 3, "ring_out.hex": 3, "meta.hex": 8}

# Files that are not compared word by word: each folder's own README.rst, the
# generator's note in every run (it names the command that wrote the folder),
# and the hand-written fault patches, which only tests/cases holds because
# both grades share the RTL that they change.
LISTED_BOTH = ("README.rst", "*/README")
LISTED_REFERENCE_ONLY = ("faults/*",)

OP_READ = 1
STATUS_OK = 1
REVISION_ADDRESS = 0x005
PACKET_BYTES = 8


def listed(path, patterns):
    return any(fnmatch.fnmatch(path, pattern) for pattern in patterns)


def files_under(folder):
    if not os.path.isdir(folder):
        raise Unreadable(f"{folder} is not a folder")
    found = set()
    for base, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(base, name), folder))
    return found


def kind_of(path):
    name = os.path.basename(path)
    return re.sub(r"^[ab]_", "", name) if os.path.dirname(path) == "linked" else name


def read_words(folder, path, problems):
    """The file's lines as integers; an unparsed line is a problem and reads as None."""
    digits = DIGITS[kind_of(path)]
    words = []
    with open(os.path.join(folder, path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not re.fullmatch(r"[0-9a-f]{%d}" % digits, text):
                problems.append(f"{os.path.join(folder, path)} line {number} is not {digits} hex digits: {text[:40]!r}")
                words.append(None)
            else:
                words.append(int(text, 16))
    return words


def revision_reads(ring_out, node):
    """(data line numbers, status, data word) of each whole REVISION read for this node on ring_out.

    A packet counts only as eight valid bytes in a row from a sop, as the node
    serves it; anything else is left to the word-by-word comparison.
    """
    reads = []
    for start in range(len(ring_out) - PACKET_BYTES + 1):
        lines = ring_out[start:start + PACKET_BYTES]
        if any(word is None or not (word >> 9) & 1 for word in lines):
            continue
        if not (lines[0] >> 8) & 1 or any((word >> 8) & 1 for word in lines[1:]):
            continue
        data = [word & 0xFF for word in lines]
        address = (data[1] << 8) | data[2]
        if data[0] != (OP_READ << 4) | node or address >> 12 or address & 0xFFF != REVISION_ADDRESS:
            continue
        word = (data[3] << 24) | (data[4] << 16) | (data[5] << 8) | data[6]
        reads.append((tuple(range(start + 3, start + 7)), data[7], word))
    return reads


def compare_file(verdict, reference, grade, path, old_revision, new_revision):
    """Whether one vector file is equal in both folders but for REVISION read data, and how many such reads it holds."""
    problems = []
    before = read_words(reference, path, problems)
    after = read_words(grade, path, problems)
    if problems:
        return verdict.check(f"{path} parsed", False, f"{len(problems)} unparsed lines, first: {problems[0]}"), 0
    if len(before) != len(after):
        return verdict.check(f"{path} equal", False, f"{len(before)} lines against {len(after)}"), 0

    # data lines of REVISION reads answered with the OK status in both folders
    allowed = set()
    reads = 0
    good = True
    if kind_of(path) == "ring_out.hex":
        meta = os.path.join(os.path.dirname(path), os.path.basename(path).replace("ring_out", "meta"))
        node_words = read_words(reference, meta, problems) if os.path.isfile(os.path.join(reference, meta)) else []
        if problems or len(node_words) < 3:
            return verdict.check(f"{path} node", False, f"no ring_node_id in {meta}"), 0
        node = node_words[2] & 0xF
        old_reads = revision_reads(before, node)
        new_reads = revision_reads(after, node)
        if [lines for lines, _, _ in old_reads] != [lines for lines, _, _ in new_reads]:
            return verdict.check(f"{path} REVISION reads", False, "the two folders place them differently"), 0
        for (lines, old_status, old_word), (_, new_status, new_word) in zip(old_reads, new_reads):
            if old_status != STATUS_OK or new_status != STATUS_OK:
                continue
            reads += 1
            allowed.update(lines)
            good &= verdict.check(f"{path} REVISION read at line {lines[0] - 2}",
                                  old_word == old_revision and new_word == new_revision,
                                  f"reads 0x{old_word:04x} and 0x{new_word:04x}")

    differing = [index for index, (one, other) in enumerate(zip(before, after)) if one != other and index not in allowed]
    if differing:
        first = differing[0]
        digits = DIGITS[kind_of(path)]
        good = verdict.check(f"{path} equal", False, f"differs in {len(differing)} lines, first line {first + 1}: "
                             f"{before[first]:0{digits}x} against {after[first]:0{digits}x}")
    return good, reads


def compare(verdict, reference, grade, old_revision, new_revision):
    reference_files = files_under(reference)
    grade_files = files_under(grade)

    # file sets
    missing = sorted(path for path in reference_files - grade_files if not listed(path, LISTED_REFERENCE_ONLY))
    extra = sorted(path for path in grade_files - reference_files)
    extra += sorted(path for path in grade_files & reference_files if listed(path, LISTED_REFERENCE_ONLY))
    verdict.check("no file missing", not missing, ", ".join(missing[:5]))
    verdict.check("no extra file", not extra, ", ".join(extra[:5]))
    notes = sorted(path for path in reference_files | grade_files if listed(path, LISTED_BOTH))
    verdict.note(f"{len(notes)} README files not compared word by word")

    compared = sorted(path for path in reference_files & grade_files
                      if not listed(path, LISTED_BOTH + LISTED_REFERENCE_ONLY))
    unknown = [path for path in compared if kind_of(path) not in DIGITS]
    verdict.check("every other file a vector file", not unknown, ", ".join(unknown[:5]))

    revisions = 0
    unequal = 0
    for path in compared:
        if path in unknown:
            continue
        equal, reads = compare_file(verdict, reference, grade, path, old_revision, new_revision)
        unequal += not equal
        revisions += reads

    verdict.check("files equal but for REVISION reads", unequal == 0, f"{len(compared) - unequal} of {len(compared)} files")
    verdict.check("REVISION read in the vectors", revisions > 0, f"{revisions} reads with the OK status")
    verdict.figure("files_compared", len(compared))
    verdict.figure("revision_reads", revisions)


# Each planted fault: (file, what it does to the copy, the FAIL line it must give)
PLANTS = {
    "other_word": ("workload/core_out.hex", "one bit of line 3001 inverted", r"^FAIL  workload/core_out.hex equal: differs in 1 lines, first line 3001:"),
    "revision_value": ("ring_burst/ring_out.hex", "the first REVISION read's data one higher",
                       r"^FAIL  ring_burst/ring_out.hex REVISION read at line \d+: reads 0x[0-9a-f]+ and 0x[0-9a-f]+"),
    "revision_status": ("ring_burst/ring_out.hex", "the first REVISION read's status byte changed",
                        r"^FAIL  ring_burst/ring_out.hex equal: differs in \d+ lines"),
    "missing_file": ("monitor/meta.hex", "removed", r"^FAIL  no file missing: monitor/meta.hex"),
    "extra_file": ("lms_dfe/spare.hex", "added", r"^FAIL  no extra file: lms_dfe/spare.hex"),
    "unparsed_line": ("reset_ring/ring_in.hex", "line 10 given a digit g", r"^FAIL  reset_ring/ring_in.hex parsed: 1 unparsed lines, first: .* line 10 "),
}


def plant(name, folder):
    path, _, _ = PLANTS[name]
    target = os.path.join(folder, path)
    if name == "missing_file":
        os.remove(target)
        return
    if name == "extra_file":
        shutil.copy(os.path.join(folder, "lms_dfe", "meta.hex"), target)
        return
    with open(target) as handle:
        lines = handle.read().splitlines()
    if name == "other_word":
        lines[3000] = lines[3000][:-1] + "%x" % (int(lines[3000][-1], 16) ^ 1)
    elif name == "unparsed_line":
        lines[9] = "g" + lines[9][1:]
    else:
        words = [int(line, 16) for line in lines]
        node = int(open(os.path.join(folder, "ring_burst", "meta.hex")).read().split()[2], 16) & 0xF
        reads = revision_reads(words, node)
        if not reads:
            raise Unreadable(f"{target}: no REVISION read to plant into")
        data_lines, _, _ = reads[0]
        index = data_lines[3] if name == "revision_value" else data_lines[-1] + 1
        lines[index] = "%03x" % ((words[index] & ~0xFF) | ((words[index] + 1) & 0xFF))
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test(verdict, work, reference, grade, revisions):
    command = [sys.executable, os.path.abspath(__file__), "--revisions", *revisions]
    work = os.path.abspath(work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    clean = os.path.join(work, "clean")
    shutil.copytree(grade, clean)
    result = subprocess.run(command + [reference, clean], capture_output=True, text=True)
    with open(os.path.join(work, "clean.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdict.check("clean copy passes", result.returncode == 0, (result.stdout.strip().splitlines() or ["no output"])[-1])

    for name, (path, change, expected) in PLANTS.items():
        copy = os.path.join(work, name)
        shutil.copytree(grade, copy)
        plant(name, copy)
        result = subprocess.run(command + [reference, copy], capture_output=True, text=True)
        log = os.path.join(work, name + ".log")
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        found = re.search(expected, result.stdout, re.M)
        verdict.check(f"{name} caught ({path} {change})", result.returncode == 1 and found is not None,
                      found.group(0) if found else f"exit {result.returncode}, see {log}")


def main(verdict):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the 1.0 GHz grade's folder, tests/cases")
    parser.add_argument("grade", help="the speed grade's folder, such as tests/cases_sg2")
    parser.add_argument("--revisions", nargs=2, default=["0x0200", "0x0300"], metavar=("REFERENCE", "GRADE"),
                        help="what REVISION reads in each folder")
    parser.add_argument("--self-test", metavar="WORK",
                        help="plant each fault in a copy of the grade's folder under WORK, and pass only if every one fails")
    args = parser.parse_args()
    reference, grade = (os.path.join(ROOT, folder) if not os.path.isabs(folder) else folder
                        for folder in (args.reference, args.grade))
    if args.self_test:
        self_test(verdict, args.self_test, reference, grade, args.revisions)
    else:
        compare(verdict, reference, grade, *(int(value, 0) for value in args.revisions))


if __name__ == "__main__":
    run("compare_cases", main)
