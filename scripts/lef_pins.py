#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py: outline and pins of two LEF abstracts compared
# ==============================================================================

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                self.items.extend((word, number) for word in line.split())
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.items):
            self.fail("file ends inside a statement")
        word, line = self.items[self.position]
        self.position += 1
        return word, line

    def more(self):
        return self.position < len(self.items)

    def statement(self, first):
        words = [first]
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            word, _ = self.next()
            if word == "END":
                following, _ = self.next()
                if following == name:
                    return


def number(tokens, text, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        tokens.fail(f"'{text}' is not a number", line)
    if not value.is_finite():
        tokens.fail(f"'{text}' is not a number", line)
    return value


def read_shape(tokens, words, line):
    kind, values = words[0], words[1:]
    mask = None
    if values[:1] == ["MASK"]:
        if len(values) < 2:
            tokens.fail(f"{kind} MASK without a number", line)
        mask, values = values[1], values[2:]
    coordinates = tuple(number(tokens, value, line) for value in values)
    if kind == "RECT" and len(coordinates) != 4:
        tokens.fail(f"RECT with {len(coordinates)} numbers", line)
    if kind == "POLYGON" and (len(coordinates) < 6 or len(coordinates) % 2):
        tokens.fail(f"POLYGON with {len(coordinates)} numbers", line)
    text = " ".join(([f"MASK {mask}"] if mask else []) + values)
    return (kind, mask, coordinates), text


def read_port(tokens):
    shapes = []
    texts = {}
    layer = None
    while True:
        word, line = tokens.next()
        if word == "END":
            if not shapes:
                tokens.fail("PORT without a shape", line)
            return tuple(sorted(shapes)), texts
        words = tokens.statement(word)
        if word == "LAYER":
            if len(words) != 2:
                tokens.fail(f"unparsed LAYER statement '{' '.join(words)}'", line)
            layer = words[1]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{word} before any LAYER", line)
            key, text = read_shape(tokens, words, line)
            shapes.append((layer,) + key)
            texts[(layer,) + key] = f"{layer} {word} {text}"
        else:
            tokens.fail(f"unparsed PORT statement '{' '.join(words)}'", line)


def read_pin(tokens, name):
    pin = {"ports": [], "texts": {}}
    for keyword in PIN_STATEMENTS:
        pin[keyword] = None
    while True:
        word, line = tokens.next()
        if word == "END":
            closing, _ = tokens.next()
            if closing != name:
                tokens.fail(f"PIN {name} closed by END {closing}", line)
            if not pin["ports"]:
                tokens.fail(f"PIN {name} has no PORT", line)
            pin["ports"].sort()
            return pin
        if word == "PORT":
            shapes, texts = read_port(tokens)
            pin["ports"].append(shapes)
            pin["texts"].update(texts)
            continue
        words = tokens.statement(word)
        if word not in PIN_STATEMENTS or len(words) < 2:
            tokens.fail(f"unparsed statement in PIN {name} '{' '.join(words)}'", line)
        if pin[word] is not None:
            tokens.fail(f"PIN {name} has a second {word}", line)
        pin[word] = " ".join(words[1:])


def read_macro(tokens, name):
    macro = {"name": name, "header": {}, "pins": {}}
    while True:
        word, line = tokens.next()
        if word == "END":
            closing, _ = tokens.next()
            if closing != name:
                tokens.fail(f"MACRO {name} closed by END {closing}", line)
            return macro
        if word == "PIN":
            pin_name, _ = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} appears twice", line)
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if word == "OBS":
            while tokens.next()[0] != "END":
                pass
            continue
        words = tokens.statement(word)
        if word not in MACRO_STATEMENTS or word in macro["header"]:
            tokens.fail(f"unparsed statement in MACRO {name} '{' '.join(words)}'", line)
        if word == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                tokens.fail(f"unparsed SIZE statement '{' '.join(words)}'", line)
            number(tokens, words[1], line)
            number(tokens, words[3], line)
        macro["header"][word] = words[1:]


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while tokens.more():
        word, line = tokens.next()
        if word == "MACRO":
            name, _ = tokens.next()
            macros.append(read_macro(tokens, name))
        elif word == "END":
            closing, _ = tokens.next()
            if closing != "LIBRARY":
                tokens.fail(f"END {closing} outside any block", line)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_to_end(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "SPACING", "NONDEFAULTRULE"):
            tokens.fail(f"{word} belongs in a technology LEF, not an abstract", line)
        else:
            tokens.statement(word)
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} MACROs, not one")
    macro = macros[0]
    if "SIZE" not in macro["header"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no PIN")
    return macro


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def header_values(words):
    values = []
    for word in words:
        try:
            values.append(Decimal(word))
        except InvalidOperation:
            values.append(word)
    return values


def compare_header(reference, new):
    failures = []
    if reference["name"] != new["name"]:
        failures.append(f"macro: MACRO {reference['name']} is named {new['name']}")
    for keyword in MACRO_STATEMENTS:
        old_words = reference["header"].get(keyword)
        new_words = new["header"].get(keyword)
        if old_words is None and new_words is None:
            continue
        if old_words is None or new_words is None or header_values(old_words) != header_values(new_words):
            old_text = " ".join(old_words) if old_words is not None else "(none)"
            new_text = " ".join(new_words) if new_words is not None else "(none)"
            failures.append(f"macro {reference['name']}: {keyword} {old_text} changed to {new_text}")
    return failures


def compare_pin(name, reference, new):
    failures = []
    for keyword in PIN_STATEMENTS:
        if reference[keyword] != new[keyword]:
            failures.append(f"pin {name}: {keyword} {reference[keyword]} changed to {new[keyword]}")
    if reference["ports"] == new["ports"]:
        return failures

    if len(reference["ports"]) != len(new["ports"]):
        failures.append(f"pin {name}: {len(reference['ports'])} PORTs changed to {len(new['ports'])}")
    old_shapes = Counter(shape for port in reference["ports"] for shape in port)
    new_shapes = Counter(shape for port in new["ports"] for shape in port)
    lost = sorted((old_shapes - new_shapes).elements())
    added = sorted((new_shapes - old_shapes).elements())
    for old_shape, new_shape in zip(lost, added):
        failures.append(f"pin {name}: {reference['texts'][old_shape]} moved to {new['texts'][new_shape]}")
    for old_shape in lost[len(added):]:
        failures.append(f"pin {name}: {reference['texts'][old_shape]} is gone")
    for new_shape in added[len(lost):]:
        failures.append(f"pin {name}: {new['texts'][new_shape]} is new")
    if not lost and not added and len(reference["ports"]) == len(new["ports"]):
        failures.append(f"pin {name}: the same shapes are grouped into other PORTs")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a LEF abstract against a reference.")
    parser.add_argument("reference", help="the reference abstract")
    parser.add_argument("new", help="the abstract to check")
    parser.add_argument("--names", nargs=2, default=["reference", "new"])
    args = parser.parse_args()
    reference_name, new_name = args.names

    try:
        reference = read_lef(args.reference)
        new = read_lef(args.new)
    except (OSError, LefError) as error:
        print(f"ERROR {error}")
        print("LEF PINS FAIL")
        return 1

    failures = compare_header(reference, new)
    for name in sorted(set(reference["pins"]) - set(new["pins"])):
        failures.append(f"pin {name} is missing from {new_name}")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        failures.append(f"pin {name} is not in {reference_name}")
    differing = 0
    for name in sorted(set(reference["pins"]) & set(new["pins"])):
        pin_failures = compare_pin(name, reference["pins"][name], new["pins"][name])
        differing += bool(pin_failures)
        failures.extend(pin_failures)

    for failure in failures:
        print("FAIL " + failure)
    common = len(set(reference["pins"]) & set(new["pins"]))
    for label, macro in ((reference_name, reference), (new_name, new)):
        shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
        print(f"{label}: SIZE {' '.join(macro['header']['SIZE'])}, {len(macro['pins'])} pins, {shapes} pin shapes")
    print(f"pins equal: {common - differing} of {common} in both; differences: {len(failures)}")
    print("LEF PINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
