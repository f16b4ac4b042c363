#!/usr/bin/env python3
# LDPC code table generator

import argparse
import itertools
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SEED = 9216
VECTOR_SEED = 8192
BLOCK_COLUMNS = 72
DATA_COLUMNS = 64
BLOCK_ROWS = 8
CIRCULANT = 128
COLUMN_WEIGHT = 4
ROW_DEGREE = BLOCK_COLUMNS * COLUMN_WEIGHT // BLOCK_ROWS
DATA_BITS = DATA_COLUMNS * CIRCULANT
PARITY_BITS = (BLOCK_COLUMNS - DATA_COLUMNS) * CIRCULANT
CODE_BITS = BLOCK_COLUMNS * CIRCULANT
CHECKS = BLOCK_ROWS * CIRCULANT
MASK = (1 << CIRCULANT) - 1

TABLE_PATH = "tests/cases/code_table.txt"
BAD_TABLE_PATH = "tests/cases/code_table_4cycle.txt"
VECTORS_PATH = "tests/cases/encode_vectors.txt"
PACKAGE_PATH = "rtl/bfd_code_pkg.sv"
DOC_PATH = "doc/code_table.rst"
GENERATE_COMMAND = "python3 scripts/code_table.py generate"

USAGE = """\
modes:
  generate    search the table from the fixed seed, prove it and write
              tests/cases/code_table.txt, tests/cases/code_table_4cycle.txt,
              tests/cases/encode_vectors.txt, rtl/bfd_code_pkg.sv and
              doc/code_table.rst
  check       read the committed table, prove it again, check the encode
              vectors and compare every output with a fresh search

The check was seen to fail on tests/cases/code_table_4cycle.txt, a copy of
the table with one shift changed:

  python3 scripts/code_table.py check --table tests/cases/code_table_4cycle.txt
  code_table: 3120 difference comparisons, smallest distance 0
  ...
  FAIL four-cycle: columns 0 and 3 on block rows 0 and 1, difference 43
  FAIL encode: vector 2 is not a codeword
  ...
  FAIL stale: tests/cases/code_table_4cycle.txt differs from the table that generate writes
  code_table: 6 checks failed

and exits 1. With --expect-fail four-cycle the same run exits 0 only when
the four-cycle check is among the failures, so make can require it.
"""


def log(message):
    print(f"code_table: {message}", flush=True)


class SplitMix64:
    """Fixed generator, so the table does not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, limit):
        # Reject the top partial range to keep the draw uniform
        span = 1 << 64
        cutoff = span - span % limit
        while True:
            value = self.next64()
            if value < cutoff:
                return value % limit

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            k = self.below(i + 1)
            items[i], items[k] = items[k], items[i]

    def bits(self, count):
        value = 0
        for i in range(0, count, 64):
            value |= self.next64() << i
        return value & ((1 << count) - 1)


# Table access

def pairs(column):
    return list(zip(column[0::2], column[1::2]))


def rotate(bits, shift):
    shift %= CIRCULANT
    if shift == 0:
        return bits
    return ((bits << shift) | (bits >> (CIRCULANT - shift))) & MASK


def column_block(word, j):
    return (word >> (j * CIRCULANT)) & MASK


def syndrome(table, word):
    """Checks of a codeword, taken straight from the circulant rule."""
    rows = [0] * BLOCK_ROWS
    for j, column in enumerate(table):
        bits = column_block(word, j)
        if bits == 0:
            continue
        for row, shift in pairs(column):
            rows[row] ^= rotate(bits, shift)
    value = 0
    for row in range(BLOCK_ROWS):
        value |= rows[row] << (row * CIRCULANT)
    return value


def column_checks(column, i):
    value = 0
    for row, shift in pairs(column):
        value |= 1 << (row * CIRCULANT + (i + shift) % CIRCULANT)
    return value


# GF(2) elimination

def rank_of_rows(vectors):
    basis = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            pivot = basis.get(top)
            if pivot is None:
                basis[top] = vector
                break
            vector ^= pivot
    return len(basis)


def full_matrix_rows(table):
    rows = [0] * CHECKS
    for j, column in enumerate(table):
        for row, shift in pairs(column):
            for i in range(CIRCULANT):
                rows[row * CIRCULANT + (i + shift) % CIRCULANT] |= 1 << (j * CIRCULANT + i)
    return rows


def parity_columns(table):
    result = []
    for column in table[DATA_COLUMNS:]:
        for i in range(CIRCULANT):
            result.append(column_checks(column, i))
    return result


def parity_kernel(columns):
    """Rank of Hp and a basis of its kernel, as parity bit masks."""
    basis = {}
    kernel = []
    for index, vector in enumerate(columns):
        combination = 1 << index
        while vector:
            top = vector.bit_length() - 1
            pivot = basis.get(top)
            if pivot is None:
                basis[top] = (vector, combination)
                break
            vector ^= pivot[0]
            combination ^= pivot[1]
        if vector == 0:
            kernel.append(combination)
    return len(columns) - len(kernel), kernel


class ParitySolver:
    """Solves Hp p = s with parity bit f held at 0."""

    def __init__(self, table, free_bit):
        self.table = table
        self.free_bit = free_bit
        self.basis = {}
        for index, vector in enumerate(parity_columns(table)):
            if index == free_bit:
                continue
            combination = 1 << index
            while vector:
                top = vector.bit_length() - 1
                pivot = self.basis.get(top)
                if pivot is None:
                    self.basis[top] = (vector, combination)
                    break
                vector ^= pivot[0]
                combination ^= pivot[1]
            if vector == 0:
                raise ValueError(f"parity columns other than {free_bit} are dependent")

    def solve(self, target):
        combination = 0
        while target:
            top = target.bit_length() - 1
            pivot = self.basis.get(top)
            if pivot is None:
                raise ValueError("data syndrome is outside the column space of Hp")
            target ^= pivot[0]
            combination ^= pivot[1]
        return combination

    def encode(self, data):
        parity = self.solve(syndrome(self.table, data))
        return data | (parity << DATA_BITS)


# Search

def row_patterns():
    # Use every 4-of-8 pattern once, plus one complementary pair to reach 36 a row
    patterns = list(itertools.combinations(range(BLOCK_ROWS), COLUMN_WEIGHT))
    patterns.append((0, 1, 2, 3))
    patterns.append((4, 5, 6, 7))
    return patterns


def base_rank(patterns):
    vectors = []
    for pattern in patterns:
        vector = 0
        for row in pattern:
            vector |= 1 << row
        vectors.append(vector)
    return rank_of_rows(vectors)


def choose_patterns(generator):
    patterns = row_patterns()
    tries = 0
    while True:
        tries += 1
        generator.shuffle(patterns)
        if base_rank(patterns[DATA_COLUMNS:]) == BLOCK_ROWS - 1:
            return list(patterns), tries


def choose_shifts(generator, patterns):
    used = {}
    table = []
    for pattern in patterns:
        shifts = {}
        for row in pattern:
            while True:
                shift = generator.below(CIRCULANT)
                free = True
                for other, other_shift in shifts.items():
                    if row < other:
                        key = (row, other)
                        difference = (shift - other_shift) % CIRCULANT
                    else:
                        key = (other, row)
                        difference = (other_shift - shift) % CIRCULANT
                    if difference in used.get(key, ()):
                        free = False
                        break
                if free:
                    break
            shifts[row] = shift
        for first, second in itertools.combinations(sorted(pattern), 2):
            used.setdefault((first, second), set()).add((shifts[first] - shifts[second]) % CIRCULANT)
        column = []
        for row in sorted(pattern):
            column.extend([row, shifts[row]])
        table.append(column)
    return table


def search():
    generator = SplitMix64(SEED)
    patterns, pattern_tries = choose_patterns(generator)
    log(f"row patterns chosen at shuffle {pattern_tries}, parity base rank {BLOCK_ROWS - 1}")
    attempt = 0
    while True:
        attempt += 1
        table = choose_shifts(generator, patterns)
        rank, _ = parity_kernel(parity_columns(table))
        log(f"shift draw {attempt}: rank(Hp) = {rank}")
        if rank == CHECKS - 1:
            return table, attempt


# Proofs

def four_cycle_scan(table):
    comparisons = 0
    margin = CIRCULANT
    cycles = []
    for j, k in itertools.combinations(range(len(table)), 2):
        shifts_j = dict(pairs(table[j]))
        shifts_k = dict(pairs(table[k]))
        shared = sorted(set(shifts_j) & set(shifts_k))
        for a, b in itertools.combinations(shared, 2):
            comparisons += 1
            difference_j = (shifts_j[a] - shifts_j[b]) % CIRCULANT
            difference_k = (shifts_k[a] - shifts_k[b]) % CIRCULANT
            distance = (difference_j - difference_k) % CIRCULANT
            distance = min(distance, CIRCULANT - distance)
            margin = min(margin, distance)
            if distance == 0:
                cycles.append((j, k, a, b, difference_j))
    return comparisons, margin, cycles


def six_cycle_count(table):
    by_pair = {}
    for j, column in enumerate(table):
        shifts = dict(pairs(column))
        for a, b in itertools.combinations(sorted(shifts), 2):
            by_pair.setdefault((a, b), []).append((j, (shifts[a] - shifts[b]) % CIRCULANT))
    count = 0
    for a, b, c in itertools.combinations(range(BLOCK_ROWS), 3):
        for j, ab in by_pair.get((a, b), []):
            for k, bc in by_pair.get((b, c), []):
                if k == j:
                    continue
                for m, ac in by_pair.get((a, c), []):
                    if m in (j, k):
                        continue
                    if (ab + bc - ac) % CIRCULANT == 0:
                        count += 1
    return count


def row_degrees(table):
    degrees = [0] * BLOCK_ROWS
    for column in table:
        for row, _ in pairs(column):
            degrees[row] += 1
    return degrees


def repeated_patterns(table):
    seen = {}
    for j, column in enumerate(table):
        seen.setdefault(tuple(column[0::2]), []).append(j)
    return [columns for columns in seen.values() if len(columns) > 1]


def prove(table, failures):
    """Prove the structural rules, returning the figures for the outputs."""
    facts = {}

    log("checking row degrees")
    degrees = row_degrees(table)
    facts["degrees"] = degrees
    for row, degree in enumerate(degrees):
        if degree != ROW_DEGREE:
            failures.append(("row-degree", f"block row {row} holds {degree} circulants, not {ROW_DEGREE}"))
    facts["repeats"] = repeated_patterns(table)

    log("checking for 4-cycles")
    comparisons, margin, cycles = four_cycle_scan(table)
    facts["comparisons"] = comparisons
    facts["margin"] = margin
    log(f"{comparisons} difference comparisons, smallest distance {margin}")
    for j, k, a, b, difference in cycles:
        failures.append(("four-cycle", f"columns {j} and {k} on block rows {a} and {b}, difference {difference}"))

    log("counting 6-cycles")
    facts["six_cycles"] = six_cycle_count(table)
    log(f"{facts['six_cycles']} base 6-cycles close, {facts['six_cycles'] * CIRCULANT} in H")

    log("computing rank(H)")
    started = time.time()
    facts["rank_h"] = rank_of_rows(full_matrix_rows(table))
    log(f"rank(H) = {facts['rank_h']} ({time.time() - started:.1f} s)")

    log("computing rank(Hp) and its kernel")
    started = time.time()
    rank_p, kernel = parity_kernel(parity_columns(table))
    facts["rank_p"] = rank_p
    log(f"rank(Hp) = {rank_p}, kernel dimension {len(kernel)} ({time.time() - started:.1f} s)")
    if rank_p != facts["rank_h"]:
        failures.append(("rank", f"rank(Hp) = {rank_p} but rank(H) = {facts['rank_h']}"))
    if rank_p != CHECKS - 1:
        failures.append(("rank", f"rank(Hp) = {rank_p}, not {CHECKS - 1}"))
        return facts

    vector = kernel[0]
    free_bit = (vector & -vector).bit_length() - 1
    blocks = []
    for block in range(PARITY_BITS // CIRCULANT):
        segment = (vector >> (block * CIRCULANT)) & MASK
        if segment == MASK:
            blocks.append(DATA_COLUMNS + block)
        elif segment != 0:
            blocks = None
            break
    facts["free_bit"] = free_bit
    facts["kernel_blocks"] = blocks
    log(f"kernel vector covers block columns {blocks}, f = parity bit {free_bit} (codeword bit {DATA_BITS + free_bit})")
    return facts


# Encode vectors

def vector_data():
    generator = SplitMix64(VECTOR_SEED)
    return [
        0,
        1 << (DATA_BITS - 1),
        generator.bits(DATA_BITS),
        generator.bits(DATA_BITS),
    ]


def check_codewords(table, solver, codewords, failures):
    for index, codeword in enumerate(codewords):
        data = codeword & ((1 << DATA_BITS) - 1)
        if syndrome(table, codeword) != 0:
            failures.append(("encode", f"vector {index} is not a codeword"))
        if (codeword >> (DATA_BITS + solver.free_bit)) & 1:
            failures.append(("encode", f"vector {index} has parity bit f set"))
        if solver.encode(data) != codeword:
            failures.append(("encode", f"vector {index} differs from the encoder's codeword"))


# Output text

def table_text(table):
    lines = [f"# Code table, generated by {GENERATE_COMMAND} (seed {SEED}), do not edit: j r0 s0 r1 s1 r2 s2 r3 s3"]
    for j, column in enumerate(table):
        lines.append(" ".join(str(value) for value in [j] + column))
    return "\n".join(lines) + "\n"


def four_cycle_edits(table):
    """Single shift changes that give a column the shift difference of column 0."""
    shifts_0 = dict(pairs(table[0]))
    for k in range(1, len(table)):
        shifts_k = dict(pairs(table[k]))
        shared = sorted(set(shifts_0) & set(shifts_k))
        for a, b in itertools.combinations(shared, 2):
            wanted = (shifts_k[a] - (shifts_0[a] - shifts_0[b])) % CIRCULANT
            result = [list(column) for column in table]
            position = result[k][0::2].index(b) * 2 + 1
            old = result[k][position]
            result[k][position] = wanted
            yield k, a, b, old, wanted, result


def bad_table(table):
    """Copy of the table with one shift changed to close exactly one 4-cycle."""
    for k, a, b, old, wanted, result in four_cycle_edits(table):
        if len(four_cycle_scan(result)[2]) == 1:
            break
    header = (f"# Bad code table, generated by {GENERATE_COMMAND}: a copy of code_table.txt with the shift of "
              f"column {k} on block row {b} changed from {old} to {wanted}, closing a 4-cycle with column 0 "
              f"on block rows {a} and {b}")
    lines = [header]
    for j, entry in enumerate(result):
        lines.append(" ".join(str(value) for value in [j] + entry))
    return "\n".join(lines) + "\n"


def vectors_text(codewords, free_bit):
    header = (f"# Encoded codewords, generated by {GENERATE_COMMAND}: data all zero, data bit 8191 alone, "
              f"then two data words from SplitMix64 seed {VECTOR_SEED} (bits 0 to 8191 from 128 "
              f"64-bit draws, first draw lowest); parity solves Hp p = Hd d with parity bit {free_bit} "
              f"(codeword bit {DATA_BITS + free_bit}) at 0; one codeword a line, 2304 hex digits, "
              f"codeword bit 0 in the last digit")
    lines = [header]
    for codeword in codewords:
        lines.append(f"{codeword:0{CODE_BITS // 4}x}")
    return "\n".join(lines) + "\n"


def package_text(table):
    lines = [
        "// LDPC code table",
        "// Generated by scripts/code_table.py, do not edit by hand.",
        "",
        "package bfd_code_pkg;",
        "",
        f"  localparam int BLOCK_COLUMNS = {BLOCK_COLUMNS};",
        f"  localparam int DATA_COLUMNS = {DATA_COLUMNS};",
        f"  localparam int BLOCK_ROWS = {BLOCK_ROWS};",
        f"  localparam int CIRCULANT = {CIRCULANT};",
        f"  localparam int COLUMN_WEIGHT = {COLUMN_WEIGHT};",
        "",
        "  // Block row of each circulant",
        "  localparam logic [2:0] CODE_ROW [0:BLOCK_COLUMNS-1][0:COLUMN_WEIGHT-1] = '{",
    ]
    for j, column in enumerate(table):
        entries = ", ".join(f"3'd{row}" for row in column[0::2])
        comma = "," if j < len(table) - 1 else ""
        lines.append(f"    '{{{entries}}}{comma}")
    lines.append("  };")
    lines.append("")
    lines.append("  // Shift of each circulant")
    lines.append("  localparam logic [6:0] CODE_SHIFT [0:BLOCK_COLUMNS-1][0:COLUMN_WEIGHT-1] = '{")
    for j, column in enumerate(table):
        entries = ", ".join(f"7'd{shift}" for shift in column[1::2])
        comma = "," if j < len(table) - 1 else ""
        lines.append(f"    '{{{entries}}}{comma}")
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def doc_text(table, facts, attempts):
    free_bit = facts["free_bit"]
    blocks = [str(block) for block in facts["kernel_blocks"]]
    kernel_blocks = ", ".join(blocks[:-1]) + " and " + blocks[-1]
    repeats = " and ".join(
        "columns " + " and ".join(str(j) for j in columns) for columns in facts["repeats"])
    if attempts == 1:
        draw_sentence = "The first draw of shifts gave the parity part Hp rank 1023 and was kept."
    else:
        draw_sentence = f"Shifts were drawn {attempts} times before the parity part Hp had rank 1023."
    lines = [
        ".. Generated by scripts/code_table.py, do not edit by hand.",
        "",
        "Each block column j has four circulants, one in each of four different block rows.",
        "A circulant in block row r with shift s connects bit i of the block column",
        f"(codeword bit 128j + i) to check 128r + ((i + s) mod 128).",
        "Block columns 0 to 63 carry the 8,192 data bits and block columns 64 to 71 the",
        "1,024 parity bits.",
        "",
        f"The table is made by ``{GENERATE_COMMAND}`` from the fixed",
        f"seed {SEED}, so every run gives the same table.",
        "The 70 ways of choosing four of the eight block rows are each used once, and the",
        "patterns {0, 1, 2, 3} and {4, 5, 6, 7} once more, which puts exactly 36 circulants",
        f"in every block row. Only {repeats} share a row pattern.",
        "The patterns are shuffled until the eight parity block columns have rank 7 over",
        "GF(2) when each circulant is taken as 1.",
        "Shifts are then drawn at random, and a shift is drawn again when it would give two",
        "block columns the same shift difference on the same two block rows, which is the",
        "condition for a 4-cycle.",
        draw_sentence,
        "",
        "Because every column of H has weight 4, the 1,024 checks sum to zero and H has rank",
        "at most 1023. The parity part has the same rank as H, so every data word has a",
        "codeword. The kernel of Hp is one vector, which is all ones over parity block",
        f"columns {kernel_blocks}.",
        "To encode a data word d, you compute the data syndrome Hd d and solve Hp p = Hd d",
        f"over GF(2) with parity bit {free_bit} (codeword bit {DATA_BITS + free_bit}) held at 0.",
        "That bit is the lowest one in the kernel vector, so the solution is unique.",
        "",
        f"The figures below are from ``{GENERATE_COMMAND}``, and",
        "``python3 scripts/code_table.py check`` proves them again from the committed table.",
        "",
        ".. list-table:: Code table properties",
        "   :header-rows: 1",
        "",
        "   * - Property",
        "     - Value",
        "   * - Circulants in each block row",
        f"     - {', '.join(str(degree) for degree in facts['degrees'])}",
        "   * - Shift difference comparisons for 4-cycles",
        f"     - {facts['comparisons']:,}, none equal",
        "   * - Smallest distance between compared differences",
        f"     - {facts['margin']}",
        "   * - 6-cycles in the Tanner graph",
        f"     - {facts['six_cycles'] * CIRCULANT:,} ({facts['six_cycles']:,} in the base graph)",
        "   * - rank(H)",
        f"     - {facts['rank_h']}",
        "   * - rank(Hp)",
        f"     - {facts['rank_p']}",
        "   * - Parity bit f held at 0",
        f"     - {free_bit} (codeword bit {DATA_BITS + free_bit})",
        "",
        ".. csv-table:: Code table (block row:shift, by increasing block row)",
        "   :header: \"Block column\", \"Circulant 0\", \"Circulant 1\", \"Circulant 2\", \"Circulant 3\"",
        "",
    ]
    for j, column in enumerate(table):
        entries = ", ".join(f"{row}:{shift}" for row, shift in pairs(column))
        lines.append(f"   {j}, {entries}")
    return "\n".join(lines) + "\n"


def outputs(table, facts, attempts, codewords):
    return {
        TABLE_PATH: table_text(table),
        BAD_TABLE_PATH: bad_table(table),
        VECTORS_PATH: vectors_text(codewords, facts["free_bit"]),
        PACKAGE_PATH: package_text(table),
        DOC_PATH: doc_text(table, facts, attempts),
    }


# Table file

def parse_table(text, source, failures):
    table = []
    expected = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        try:
            values = [int(field) for field in stripped.split()]
        except ValueError:
            failures.append(("format", f"{source}:{number}: not a line of integers"))
            continue
        if len(values) != 1 + 2 * COLUMN_WEIGHT:
            failures.append(("format", f"{source}:{number}: {len(values)} fields, not {1 + 2 * COLUMN_WEIGHT}"))
            continue
        if values[0] != expected:
            failures.append(("format", f"{source}:{number}: block column {values[0]}, expected {expected}"))
        column = values[1:]
        rows = column[0::2]
        shifts = column[1::2]
        if rows != sorted(set(rows)) or any(row < 0 or row >= BLOCK_ROWS for row in rows):
            failures.append(("format", f"{source}:{number}: block rows {rows} are not four rising values below {BLOCK_ROWS}"))
        if any(shift < 0 or shift >= CIRCULANT for shift in shifts):
            failures.append(("format", f"{source}:{number}: shift outside 0 to {CIRCULANT - 1}"))
        table.append(column)
        expected += 1
    if len(table) != BLOCK_COLUMNS:
        failures.append(("format", f"{source}: {len(table)} block columns, not {BLOCK_COLUMNS}"))
    return table


def parse_vectors(text, failures):
    codewords = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if len(stripped) != CODE_BITS // 4:
            failures.append(("format", f"{VECTORS_PATH}:{number}: {len(stripped)} hex digits, not {CODE_BITS // 4}"))
            continue
        try:
            codewords.append(int(stripped, 16))
        except ValueError:
            failures.append(("format", f"{VECTORS_PATH}:{number}: not hexadecimal"))
    if len(codewords) != 4:
        failures.append(("format", f"{VECTORS_PATH}: {len(codewords)} vectors, not 4"))
    return codewords


# Modes

def run_generate():
    log(f"searching with seed {SEED}")
    table, attempts = search()
    failures = []
    facts = prove(table, failures)
    if failures:
        report_failures(failures)
        return 1

    log("encoding the test vectors")
    solver = ParitySolver(table, facts["free_bit"])
    codewords = [solver.encode(data) for data in vector_data()]
    check_codewords(table, solver, codewords, failures)
    if failures:
        report_failures(failures)
        return 1

    for path, text in outputs(table, facts, attempts, codewords).items():
        target = ROOT / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        log(f"wrote {path}")
    log("generate passed")
    return 0


def read_file(path, failures):
    try:
        return (ROOT / path).read_text()
    except OSError as error:
        failures.append(("missing", f"{path}: {error.strerror}"))
        return None


def run_check(table_path, expect_fail):
    failures = []
    source = Path(table_path)
    log(f"reading {table_path}")
    try:
        table_source = (source if source.is_absolute() else ROOT / source).read_text()
    except OSError as error:
        failures.append(("missing", f"{table_path}: {error.strerror}"))
        return finish(failures, expect_fail)
    table = parse_table(table_source, table_path, failures)
    if failures:
        return finish(failures, expect_fail)

    facts = prove(table, failures)

    if "free_bit" not in facts:
        failures.append(("encode", "encode vectors not checked, because Hp has no single free bit"))
    else:
        log("checking the encode vectors")
        solver = ParitySolver(table, facts["free_bit"])
        text = read_file(VECTORS_PATH, failures)
        if text is not None:
            codewords = parse_vectors(text, failures)
            check_codewords(table, solver, codewords, failures)
            for index, (codeword, data) in enumerate(zip(codewords, vector_data())):
                if codeword & ((1 << DATA_BITS) - 1) != data:
                    failures.append(("encode", f"vector {index} does not carry the seeded data"))

    log(f"repeating the search with seed {SEED}")
    fresh, attempts = search()
    if fresh == table and "free_bit" in facts:
        log("search gives the table that was read")
        fresh_facts = facts
    else:
        log("search gives a different table, proving it")
        fresh_failures = []
        fresh_facts = prove(fresh, fresh_failures)
        if fresh_failures:
            failures.extend(fresh_failures)
            return finish(failures, expect_fail)
    solver = ParitySolver(fresh, fresh_facts["free_bit"])
    codewords = [solver.encode(data) for data in vector_data()]
    expected = outputs(fresh, fresh_facts, attempts, codewords)
    if table_path != TABLE_PATH and table_source != expected[TABLE_PATH]:
        failures.append(("stale", f"{table_path} differs from the table that generate writes"))
    for path, text in expected.items():
        actual = read_file(path, failures)
        if actual is None:
            continue
        if actual != text:
            failures.append(("stale", f"{path} differs from what generate writes"))
        else:
            log(f"{path} matches")
    return finish(failures, expect_fail)


def report_failures(failures):
    for kind, message in failures:
        print(f"FAIL {kind}: {message}", flush=True)


def finish(failures, expect_fail):
    report_failures(failures)
    if expect_fail:
        kinds = {kind for kind, _ in failures}
        if expect_fail in kinds:
            log(f"{len(failures)} checks failed, including the expected {expect_fail} failure")
            return 0
        log(f"expected a {expect_fail} failure, but it was not seen")
        return 1
    if failures:
        log(f"{len(failures)} checks failed")
        return 1
    log("check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Generate or check the LDPC code table.",
        epilog=USAGE,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    modes = parser.add_subparsers(dest="mode", required=True)
    modes.add_parser("generate", help="search, prove and write the table and its outputs")
    check = modes.add_parser("check", help="prove the committed table and compare the outputs")
    check.add_argument("--table", default=TABLE_PATH, help=f"table to check (default {TABLE_PATH})")
    check.add_argument("--expect-fail", metavar="KIND",
                       help="exit 0 only if a failure of this kind is seen (four-cycle, rank, row-degree, ...)")
    arguments = parser.parse_args()
    if arguments.mode == "generate":
        return run_generate()
    return run_check(arguments.table, arguments.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
