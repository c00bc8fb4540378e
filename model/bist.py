#!/usr/bin/env python3
"""Reference for the memory BIST data: LFSR seeds, the 32-step next-state rows and the words.

Every collar runs the same LFSR of degree 32 and differs only in its seed. Memory j sees
u_j(k) = s(j + 8k), where s is the m-sequence in its characteristic phase (s(2t) = s(t)).
Decimation by a power of two keeps the polynomial, so u_j is s itself at the phase
j * (1/8 mod L), as in section III of "Вычисление фазовых сдвигов М-последовательности"
(Morozov and Murashko).
"""

import argparse
import random
import sys

DEGREE = 32
TAPS = (32, 22, 2, 1, 0)
POLYNOMIAL = sum(1 << tap for tap in TAPS)
PERIOD = (1 << DEGREE) - 1
MEMORIES = 8
WORDS = 512
# ingress memories 0 to 3 of the deep-buffer derivative
DEEP_MEMORIES = 4
DEEP_WORDS = 1024
WORD_BITS = 32
INTERLEAVE = 8


# GF(2)[x] arithmetic modulo the polynomial

def poly_mulmod(left, right, modulus=POLYNOMIAL):
    degree = modulus.bit_length() - 1
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if (left >> degree) & 1:
            left ^= modulus
    return product


def poly_powmod(base, exponent, modulus=POLYNOMIAL):
    result = 1
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus)
        base = poly_mulmod(base, base, modulus)
        exponent >>= 1
    return result


def poly_mod(value, modulus):
    degree = modulus.bit_length() - 1
    while value and value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def poly_gcd(left, right):
    while right:
        left, right = right, poly_mod(left, right)
    return left


def prime_factors(value):
    factors = []
    divisor = 2
    while divisor * divisor <= value:
        if value % divisor == 0:
            factors.append(divisor)
            while value % divisor == 0:
                value //= divisor
        divisor += 1
    if value > 1:
        factors.append(value)
    return factors


def is_primitive(modulus):
    degree = modulus.bit_length() - 1
    order = (1 << degree) - 1
    x = 0b10

    # irreducible: x^(2^m) = x, and no factor of degree m/p for a prime p dividing m
    if poly_powmod(x, 1 << degree, modulus) != x:
        return False
    for prime in prime_factors(degree):
        partial = poly_powmod(x, 1 << (degree // prime), modulus) ^ x
        if poly_gcd(modulus, partial) != 1:
            return False

    # primitive: x has order exactly 2^m - 1
    if poly_powmod(x, order, modulus) != 1:
        return False
    for prime in prime_factors(order):
        if poly_powmod(x, order // prime, modulus) == 1:
            return False
    return True


# the sequence in its characteristic phase, s(t) = Tr(alpha^t)

def trace(element):
    total = 0
    power = element
    for _ in range(DEGREE):
        total ^= power
        power = poly_mulmod(power, power)
    assert total in (0, 1)
    return total


TRACE_MASK = sum(trace(1 << i) << i for i in range(DEGREE))


def element_at(t):
    power = poly_powmod(0b10, t % PERIOD)
    return bin(power & TRACE_MASK).count("1") & 1


def sequence(start, count):
    """Elements s(start) .. s(start + count - 1), by the recurrence from a traced window."""
    elements = [element_at(start + i) for i in range(DEGREE)]
    while len(elements) < count:
        n = len(elements) - DEGREE
        elements.append(elements[n] ^ elements[n + 1] ^ elements[n + 2] ^ elements[n + 22])
    return elements[:count]


# the collar's LFSR: state bit i holds element n + i, so a state is also a data word

def single_step_rows():
    rows = [1 << (i + 1) for i in range(DEGREE - 1)]
    rows.append(sum(1 << tap for tap in TAPS if tap < DEGREE))
    return rows


def compose(outer, inner):
    """Rows of the map 'inner, then outer'."""
    rows = []
    for row in outer:
        combined = 0
        for i in range(DEGREE):
            if (row >> i) & 1:
                combined ^= inner[i]
        rows.append(combined)
    return rows


def advance_rows(steps=WORD_BITS):
    rows = [1 << i for i in range(DEGREE)]
    step = single_step_rows()
    for _ in range(steps):
        rows = compose(step, rows)
    return rows


NEXT_ROWS = advance_rows()


def advance(state):
    next_state = 0
    for i, row in enumerate(NEXT_ROWS):
        next_state |= (bin(state & row).count("1") & 1) << i
    return next_state


def pack(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def phase(memory):
    inverse = pow(INTERLEAVE, -1, PERIOD)
    return memory * inverse % PERIOD


def seed(memory):
    return pack(sequence(phase(memory), WORD_BITS))


def expected_words(memory, count=WORDS):
    words = []
    state = seed(memory)
    for _ in range(count):
        words.append(state)
        state = advance(state)
    return words


# self-check

def self_check():
    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    check(is_primitive(POLYNOMIAL), "x^32 + x^22 + x^2 + x + 1 is primitive")
    check(is_primitive(0b11001), "x^4 + x^3 + 1 is primitive")
    check(not is_primitive(0b11111), "x^4 + x^3 + x^2 + x + 1 (order 5) is not")
    check(not is_primitive((1 << 32) | (1 << 10) | (1 << 6) | (1 << 4) | 1),
          "(x^16 + x^5 + x^3 + x^2 + 1)^2 is not")
    check(pow(INTERLEAVE, -1, PERIOD) == 1 << 29, "1/8 mod L = 2^29")

    generator = random.Random(1)
    samples = [generator.randrange(PERIOD) for _ in range(200)] + list(range(1, 100))
    check(all(element_at(2 * t) == element_at(t) for t in samples),
          "s(2t) = s(t) at 299 points (characteristic phase)")

    length = INTERLEAVE * WORDS * WORD_BITS
    reference = sequence(0, length)
    check(all(reference[i] == element_at(i) for i in range(0, length, 997)),
          "recurrence and trace agree on s(0) .. s(%d)" % (length - 1))

    # each collar's words, as the RTL forms them, against the decimated reference
    streams = []
    for memory in range(MEMORIES):
        words = expected_words(memory)
        streams.append([(word >> i) & 1 for word in words for i in range(WORD_BITS)])
    for memory in range(MEMORIES):
        check(streams[memory] == reference[memory::INTERLEAVE],
              "memory %d: words 0..511 are s(%d + 8k)" % (memory, memory))

    interleaved = [streams[k % INTERLEAVE][k // INTERLEAVE] for k in range(length)]
    check(interleaved == reference,
          "the eight streams interleaved are s(0) .. s(%d)" % (length - 1))

    for memory in range(MEMORIES):
        stream = streams[memory]
        obeys = all(stream[n + 32] == stream[n] ^ stream[n + 1] ^ stream[n + 2] ^ stream[n + 22]
                    for n in range(len(stream) - DEGREE))
        check(obeys, "memory %d: u_%d obeys the polynomial" % (memory, memory))

    # the phase formula far from the start: u_j(k) = s(j + 8k) = s(phase_j + k)
    for memory in range(MEMORIES):
        far = [generator.randrange(PERIOD) for _ in range(20)]
        check(all(element_at(memory + INTERLEAVE * k) == element_at(phase(memory) + k)
                  for k in far),
              "memory %d: s(j + 8k) = s(j * 2^29 + k) at 20 random k" % memory)

    # the deep-buffer derivative's ingress memories go on to word 1023
    deep_length = INTERLEAVE * DEEP_WORDS * WORD_BITS
    for memory in range(DEEP_MEMORIES):
        words = expected_words(memory, DEEP_WORDS)
        stream = [(word >> i) & 1 for word in words for i in range(WORD_BITS)]
        far = range(memory + INTERLEAVE * WORDS * WORD_BITS, deep_length, INTERLEAVE * 61)
        check(stream[:WORDS * WORD_BITS] == streams[memory]
              and all(stream[(n - memory) // INTERLEAVE] == element_at(n) for n in far),
              "memory %d: words 512..1023 go on with s(%d + 8k)" % (memory, memory))

    seeds = [seed(memory) for memory in range(MEMORIES)]
    check(len(set(seeds)) == MEMORIES and 0 not in seeds, "seeds are distinct and non-zero")

    return not failures


# package writer

def package_text():
    lines = [
        "// Generated by model/bist.py (--write-package); edit the script, not this file",
        "package mbist_seeds_pkg;",
        "",
        "    // LFSR x^32 + x^22 + x^2 + x + 1, earliest element in bit 0",
        "    // seed of memory j: its state at phase j * 2^29",
        "    function automatic logic [31:0] prng_seed(input int memory);",
        "        case (memory)",
    ]
    for memory in range(MEMORIES - 1):
        lines.append("            %d:       return 32'h%08X;" % (memory, seed(memory)))
    lines += [
        "            default: return 32'h%08X;" % seed(MEMORIES - 1),
        "        endcase",
        "    endfunction",
        "",
        "    // state after 32 steps: each bit is the parity of a set of state bits",
        "    function automatic logic [31:0] prng_advance(input logic [31:0] state);",
        "        logic [31:0] next;",
    ]
    for i in range(DEGREE):
        padding = " " if i < 10 else ""
        lines.append("        next[%d]%s = ^(state & 32'h%08X);" % (i, padding, NEXT_ROWS[i]))
    lines += [
        "        return next;",
        "    endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


# expected contents after a run, for the testbench's $readmemh

def image_text(path):
    lines = ["// Generated by model/bist.py (--write-image %s); memory j at words 512j to 512j + 511" % path]
    for memory in range(MEMORIES):
        lines += ["%08x" % word for word in expected_words(memory)]
    return "\n".join(lines) + "\n"


def deep_image_text(path):
    lines = ["// Generated by model/bist.py (--write-deep-image %s); memory j at words 1024j to "
             "1024j + 1023 (memories 0 to 3) or 1024j + 511 (4 to 7)" % path]
    for memory in range(MEMORIES):
        lines.append("@%x" % (DEEP_WORDS * memory))
        count = DEEP_WORDS if memory < DEEP_MEMORIES else WORDS
        lines += ["%08x" % word for word in expected_words(memory, count)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write-package", metavar="FILE", help="write the RTL seed package")
    parser.add_argument("--check-package", metavar="FILE",
                        help="fail unless FILE matches what --write-package would write")
    parser.add_argument("--words", metavar="J", type=int,
                        help="print memory J's 512 expected words in hex, one a line")
    parser.add_argument("--write-image", metavar="FILE",
                        help="write every memory's expected words after a BIST run, for $readmemh")
    parser.add_argument("--write-deep-image", metavar="FILE",
                        help="the same for the deep-buffer derivative, whose memories 0 to 3 hold 1024 words")
    parser.add_argument("--self-check", action="store_true", help="run the self-check")
    arguments = parser.parse_args()

    status = 0
    if arguments.self_check:
        status |= 0 if self_check() else 1
    if arguments.write_package:
        with open(arguments.write_package, "w") as package:
            package.write(package_text())
    if arguments.check_package:
        with open(arguments.check_package) as package:
            same = package.read() == package_text()
        print(("ok    " if same else "FAIL  ") + arguments.check_package + " is up to date")
        status |= 0 if same else 1
    if arguments.write_image:
        with open(arguments.write_image, "w") as image:
            image.write(image_text(arguments.write_image))
    if arguments.write_deep_image:
        with open(arguments.write_deep_image, "w") as image:
            image.write(deep_image_text(arguments.write_deep_image))
    if arguments.words is not None:
        for word in expected_words(arguments.words):
            print("%08x" % word)
    if not (arguments.self_check or arguments.write_package or arguments.check_package
            or arguments.write_image or arguments.write_deep_image or arguments.words is not None):
        parser.print_help()
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
