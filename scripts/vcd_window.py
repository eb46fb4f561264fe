#!/usr/bin/env python3
"""Cuts a VCD to one scope and to a window named by two FIGURE lines of a simulator log, with
the values at the window's start as its initial dump and times counted from the start."""

import argparse
import pathlib
import re
import sys

import numpy as np

BLOCK = 1 << 26
SCALAR_VALUES = np.frombuffer(b"01xzXZ", dtype=np.uint8)
CODES = 95 ** 4


def code_number(code):
    number = 0
    for index, character in enumerate(code):
        number += (character - 32) * 95 ** index
    return number


def code_text(number):
    text = bytearray()
    while number:
        text.append(number % 95 + 32)
        number //= 95
    return bytes(text)


class Lines:
    """A block of whole VCD lines as an array, with each line's start, end and kind."""

    def __init__(self, data):
        self.data = data
        self.array = np.frombuffer(data, dtype=np.uint8)
        self.ends = np.flatnonzero(self.array == 10)
        self.starts = np.concatenate(([0], self.ends[:-1] + 1))
        self.count = len(self.ends)
        first = self.array[self.starts]
        lengths = self.ends - self.starts
        self.first = first
        self.scalar = np.isin(first, SCALAR_VALUES) & (lengths >= 2) & (lengths <= 5)
        self.numbers = np.zeros(self.count, dtype=np.int64)
        for index in range(4):
            has = self.scalar & (lengths > index + 1)
            self.numbers[has] += (self.array[self.starts[has] + 1 + index].astype(np.int64) - 32) * 95 ** index
        self.long_scalar = np.isin(first, SCALAR_VALUES) & (lengths > 5)
        self.vector = (first == ord("b")) | (first == ord("B"))

    def text(self, line):
        return self.data[self.starts[line]:self.ends[line]]

    def marks(self):
        return np.flatnonzero(self.first == ord("#"))

    def others(self, begin, end):
        """Vector lines and scalars with codes too long for the table, as (code, line)."""
        for line in np.flatnonzero(self.vector[begin:end] | self.long_scalar[begin:end]) + begin:
            text = self.text(line)
            yield (text.split()[1] if self.vector[line] else text[1:]), text

    def remember(self, begin, end, last, seen, vectors):
        """The last value of every code in lines begin to end, into the tables."""
        chosen = np.flatnonzero(self.scalar[begin:end]) + begin
        numbers, first_from_end = np.unique(self.numbers[chosen][::-1], return_index=True)
        last[numbers] = self.first[chosen][::-1][first_from_end]
        seen[numbers] = True
        vectors.update(self.others(begin, end))

    def kept(self, begin, end, kept_scalar, kept):
        """Lines begin to end whose code is kept, as one piece of text."""
        if begin >= end:
            return b""
        keep = self.scalar[begin:end] & kept_scalar[self.numbers[begin:end]]
        for line in np.flatnonzero(self.vector[begin:end] | self.long_scalar[begin:end]) + begin:
            text = self.text(line)
            keep[line - begin] = (text.split()[1] if self.vector[line] else text[1:]) in kept
        lengths = self.ends[begin:end] - self.starts[begin:end] + 1
        offset = self.starts[begin]
        return self.array[offset:self.ends[end - 1] + 1][np.repeat(keep, lengths)].tobytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--start", default="pass_start_ns")
    parser.add_argument("--end", default="pass_end_ns")
    parser.add_argument("--scope", default="rbd_tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = dict(re.findall(r"^FIGURE (\w+) ([0-9.]+)$", pathlib.Path(args.figures).read_text(), re.M))
    for name in (args.start, args.end):
        if name not in figures:
            sys.exit(f"vcd window: no FIGURE {name} in {args.figures}")

    with open(args.vcd, "rb") as source, open(args.out, "wb") as target:
        # header: the timescale, the scopes down to the kept one and everything below it
        unit_ps = None
        scopes = []
        kept = set()
        kept_path = args.scope.split(".")
        while True:
            raw = source.readline()
            if not raw:
                sys.exit("vcd window: no $enddefinitions")
            line = raw.decode()
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
                if scopes[:len(kept_path)] == kept_path[:len(scopes)]:
                    target.write(raw)
            elif words[:1] == ["$upscope"]:
                if scopes[:len(kept_path)] == kept_path[:len(scopes)]:
                    target.write(raw)
                scopes.pop()
            elif words[:1] == ["$var"]:
                if len(scopes) >= len(kept_path) and scopes[:len(kept_path)] == kept_path \
                        and words[1] in ("wire", "reg", "logic"):
                    target.write(raw)
                    kept.add(words[3].encode())
            elif words[:1] != ["$date"] and words[:1] != ["$version"]:
                target.write(raw)
            if words[:1] == ["$timescale"]:
                unit = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
                match = re.fullmatch(r"(\d+)\s*(ps|ns|fs)", unit)
                if not match:
                    sys.exit(f"vcd window: unreadable timescale '{unit}'")
                unit_ps = int(match.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[match.group(2)]
            if words[:1] == ["$enddefinitions"]:
                break
        if unit_ps is None:
            sys.exit("vcd window: no $timescale")
        if not kept:
            sys.exit(f"vcd window: no signal under {args.scope}")
        start = round(float(figures[args.start]) * 1000 / unit_ps)
        end = round(float(figures[args.end]) * 1000 / unit_ps)
        if end <= start:
            sys.exit("vcd window: empty window")

        # The dump runs to gigabytes, too much to take line by line, so each block of whole
        # lines is read as an array. A scalar code of up to four characters becomes a number,
        # its digits the characters less 32, so that a table indexed by it holds the last
        # value of every scalar. The few vector lines and time marks are read one by one.
        kept_scalar = np.zeros(CODES, dtype=bool)
        for code in kept:
            if len(code) <= 4:
                kept_scalar[code_number(code)] = True
        last = np.zeros(CODES, dtype=np.uint8)
        seen = np.zeros(CODES, dtype=bool)
        vectors = {}
        inside = False
        finished = False
        rest = b""
        time = 0
        while not finished:
            block = source.read(BLOCK)
            data = rest + block
            cut = data.rfind(b"\n") + 1 if block else len(data)
            rest = data[cut:]
            data = data[:cut]
            if not data:
                if not block:
                    break
                continue
            if not data.endswith(b"\n"):
                data += b"\n"
            lines = Lines(data)

            # time marks, in order, each a cut between two runs of lines
            position = 0
            for mark in lines.marks():
                time = int(lines.text(mark)[1:])
                if not inside:
                    if time < start:
                        continue
                    lines.remember(position, mark, last, seen, vectors)
                    position = mark
                    inside = True
                    target.write(b"#0\n$dumpvars\n")
                    numbers = np.flatnonzero(seen & kept_scalar)
                    target.writelines(bytes([last[number]]) + code_text(number) + b"\n" for number in numbers)
                    target.writelines(line + b"\n" for code, line in vectors.items() if code in kept)
                    target.write(b"$end\n")
                    vectors = None
                else:
                    target.write(lines.kept(position, mark, kept_scalar, kept))
                    position = mark
                position += 1
                if time > end:
                    finished = True
                    break
                if time > start:
                    target.write(b"#%d\n" % (time - start))
            else:
                if inside:
                    target.write(lines.kept(position, lines.count, kept_scalar, kept))
                else:
                    lines.remember(position, lines.count, last, seen, vectors)
            if not block:
                break
        if time < end:
            sys.exit(f"vcd window: the VCD ends at {time}, before the window's end at {end}")
        target.write(b"#%d\n" % (end - start))
    print(f"vcd window: {figures[args.start]} to {figures[args.end]} ns written to {args.out}")


if __name__ == "__main__":
    main()
