#!/usr/bin/env python3
"""Checks that the long-code polynomial is irreducible, so that the jump's
42 squarings give every state back, and that the loader's top-down jump
equals the bottom-up one of release 1.3 on random states and distances."""
import random
import sys

DEGREE = 42

# P(x) without its x^42 term, as in tl_loader
LONG_CODE_POLY = 0x0A8E6F04EF


def times(a, b, poly):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> DEGREE & 1:
            a ^= poly
    return product


def x_to_two_to(k, poly):
    value = 2
    for _ in range(k):
        value = times(value, value, poly)
    return value


def gcd(a, b):
    while b:
        while a.bit_length() >= b.bit_length():
            a ^= b << (a.bit_length() - b.bit_length())
        a, b = b, a
    return a


def irreducible(poly):
    # Rabin's test for degree 42, whose prime factors are 2, 3 and 7
    if x_to_two_to(DEGREE, poly) != 2:
        return False
    for prime in (2, 3, 7):
        if gcd(poly, x_to_two_to(DEGREE // prime, poly) ^ 2) != 1:
            return False
    return True


def exponent(distance):
    return (distance if distance >= 0 else distance - 1) & ((1 << DEGREE) - 1)


def jump_bottom_up(state, distance, poly):
    power = 2
    for bit in range(DEGREE):
        if exponent(distance) >> bit & 1:
            state = times(state, power, poly)
        power = times(power, power, poly)
    return state


def jump_top_down(state, distance, poly):
    for bit in reversed(range(DEGREE)):
        state = times(state, state, poly)
        if exponent(distance) >> bit & 1:
            state = times(state, 2, poly)
    return state


def main():
    low = int(sys.argv[1], 16) if len(sys.argv) > 1 else LONG_CODE_POLY
    poly = (1 << DEGREE) | low
    errors = 0
    if not irreducible(poly):
        print(f"FAIL: P(x) = x^42 + {low:#x} is not irreducible")
        errors += 1
    draw = random.Random(1)
    for _ in range(500):
        state = draw.getrandbits(DEGREE) or 1
        distance = draw.randint(-(1 << 30), (1 << 30) - 1)
        if jump_top_down(state, distance, poly) != jump_bottom_up(state, distance, poly):
            print(f"FAIL: state {state:#x}, distance {distance}")
            errors += 1
            break
    print("field check PASS" if errors == 0 else "field check FAIL")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
