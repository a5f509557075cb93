#!/usr/bin/env python3
"""usage: compare_shell_maps.py DUMP DUMP [DUMP ...]

Compares the shell register dumps of the shell_map runs of different images,
taken at the same point of the same case, and fails on any difference other
than those listed in ALLOWED.
"""
import sys

# Answers that may differ between images, with the reason
ALLOWED = {
    0x000000: "bits 7:0 give the image variant (checked against the dump's variant)",
    0x008000: "histogram window: registers in the calibration image, an error in the others",
    0x008001: "histogram window: registers in the calibration image, an error in the others",
    0x008002: "histogram window: registers in the calibration image, an error in the others",
}


def read_dump(path):
    variant = None
    answers = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) >= 3 and fields[1] == "variant":
                    variant = int(fields[2].rstrip(","))
                continue
            try:
                address = int(fields[0], 16)
                answer = "error" if fields[1] == "error" else int(fields[1], 16)
            except (IndexError, ValueError):
                sys.exit(f"FAIL: {path} line {number} not understood: {line.strip()}")
            answers[address] = answer
    if variant is None:
        sys.exit(f"FAIL: {path} names no variant")
    if not answers:
        sys.exit(f"FAIL: {path} holds no answers")
    return variant, answers


def text(answer):
    return "error" if answer == "error" else f"{answer:08x}"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    dumps = [(path, *read_dump(path)) for path in sys.argv[1:]]
    failures = []

    for path, variant, answers in dumps:
        identification = answers.get(0x000000)
        if identification == "error" or identification is None or identification & 0xFF != variant:
            failures.append(f"{path}: identification {text(identification) if identification is not None else 'missing'}"
                            f" does not give variant {variant}")

    reference_path, reference_variant, reference = dumps[0]
    for path, variant, answers in dumps[1:]:
        if set(answers) != set(reference):
            missing = sorted(set(reference) ^ set(answers))
            failures.append(f"{path} and {reference_path} read different addresses, "
                            f"first {missing[0]:06x} of {len(missing)}")
        for address in sorted(set(answers) & set(reference)):
            ours, theirs = answers[address], reference[address]
            if ours == theirs:
                continue
            if address == 0x000000 and "error" not in (ours, theirs) and (ours ^ theirs) & ~0xFF == 0:
                continue
            if address in ALLOWED and address != 0x000000:
                continue
            failures.append(f"{address:06x}: variant {reference_variant} reads {text(theirs)}, "
                            f"variant {variant} reads {text(ours)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"FAIL: {len(failures)} differences between the shell maps")
    count = len(reference)
    print(f"PASS shell maps of variants {', '.join(str(d[1]) for d in dumps)} agree on {count} addresses "
          f"apart from {', '.join(f'{a:06x}' for a in sorted(ALLOWED))}")


if __name__ == "__main__":
    main()
