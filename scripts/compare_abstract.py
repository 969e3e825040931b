#!/usr/bin/env python3
# Witham-BTS abstract comparison

import argparse
import collections
import decimal
import os
import re
import sys

COMPARED = ("the header statements (VERSION, BUSBITCHARS, DIVIDERCHAR, UNITS and the like), each MACRO by name with its CLASS, ORIGIN, "
            "SIZE, SYMMETRY, FOREIGN and SITE, each PIN with its DIRECTION, USE, SHAPE, antenna statements and "
            "port shapes by layer, and the obstruction shapes by layer")
ANTENNA_CHOICE = ("antenna figures (ANTENNA*) are compared and must be equal, because the chip checks "
                  "antennas on its wires to the block's pins with the figures of the abstract in its floorplan")


class LefError(Exception):
    pass


def number_text(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    layer, kind, mask, values = shape
    words = [kind, layer]
    if mask is not None:
        words += ["MASK", mask]
    return " ".join(words + [number_text(value) for value in values])


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.foreign = []
        self.sites = []
        self.pins = {}
        self.obstructions = collections.defaultdict(list)


class Pin:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.antenna = []
        self.ports = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        try:
            with open(path) as channel:
                lines = channel.read().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            raise LefError("cannot read %s: %s" % (path, error))
        for number, line in enumerate(lines, 1):
            line = re.sub(r'#[^"]*$', "", line)
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.tokens.append((token, number))
        self.index = 0
        self.header = {}
        self.macros = {}

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError("%s line %d: %s" % (self.path, line, message))

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("file ends inside a statement or block")
        token, line = self.tokens[self.index]
        self.index += 1
        return token, line

    def statement(self):
        words = []
        while True:
            token, line = self.next()
            if token == ";":
                return words
            words.append(token)

    def plain(self, word):
        try:
            return number_text(decimal.Decimal(word))
        except decimal.InvalidOperation:
            return word

    def numbers(self, words, line):
        try:
            values = [decimal.Decimal(word) for word in words]
        except decimal.InvalidOperation:
            values = []
        if not values or not all(value.is_finite() for value in values):
            self.fail("expected numbers, found '%s'" % " ".join(words), line)
        return values

    def end(self, name, line):
        token, _ = self.next()
        if token != name:
            self.fail("END %s closes a block opened as %s" % (token, name), line)

    def parse(self):
        if not self.tokens:
            raise LefError("%s holds no LEF statement" % self.path)
        while self.index < len(self.tokens):
            keyword, line = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
                self.header[keyword] = " ".join(self.statement())
            elif keyword == "UNITS":
                self.parse_units()
            elif keyword == "MACRO":
                name, _ = self.next()
                if name in self.macros:
                    self.fail("macro %s given twice" % name, line)
                self.macros[name] = self.parse_macro(name)
            elif keyword == "END":
                token, _ = self.next()
                if token != "LIBRARY":
                    self.fail("unparsed statement 'END %s'" % token, line)
                if self.index != len(self.tokens):
                    self.fail("statements after END LIBRARY")
                break
            else:
                self.fail("unparsed statement '%s'" % keyword, line)
        else:
            self.fail("no END LIBRARY, the file may be cut short")
        if not self.macros:
            raise LefError("%s holds no MACRO" % self.path)
        return self

    def parse_units(self):
        while True:
            keyword, line = self.next()
            if keyword == "END":
                self.end("UNITS", line)
                return
            words = self.statement()
            if keyword != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                self.fail("unparsed UNITS statement '%s'" % " ".join([keyword] + words), line)
            self.header["UNITS DATABASE MICRONS"] = number_text(self.numbers(words[1:], line)[0])

    def parse_macro(self, name):
        macro = Macro(name)
        while True:
            keyword, line = self.next()
            if keyword in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
                if keyword in macro.fields:
                    self.fail("%s given twice in macro %s" % (keyword, name), line)
                words = self.statement()
                if keyword == "ORIGIN":
                    words = [number_text(value) for value in self.numbers(words, line)]
                elif keyword == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        self.fail("unparsed SIZE '%s'" % " ".join(words), line)
                    words = [number_text(value) for value in self.numbers([words[0], words[2]], line)]
                    words.insert(1, "BY")
                elif keyword == "SYMMETRY":
                    words = sorted(words)
                macro.fields[keyword] = " ".join(words)
            elif keyword == "FOREIGN":
                words = self.statement()
                if len(words) >= 3:
                    words[1:3] = [number_text(value) for value in self.numbers(words[1:3], line)]
                macro.foreign.append(" ".join(words))
            elif keyword == "SITE":
                macro.sites.append(" ".join(self.statement()))
            elif keyword == "PIN":
                pin_name, _ = self.next()
                if pin_name in macro.pins:
                    self.fail("pin %s given twice" % pin_name, line)
                macro.pins[pin_name] = self.parse_pin(pin_name)
            elif keyword == "OBS":
                for layer, kind, mask, values in self.parse_geometry(allow_class=False)[1]:
                    macro.obstructions[layer].append((layer, kind, mask, values))
            elif keyword == "END":
                self.end(name, line)
                return macro
            else:
                self.fail("unparsed statement '%s' in macro %s" % (keyword, name), line)

    def parse_pin(self, name):
        pin = Pin(name)
        while True:
            keyword, line = self.next()
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                if keyword in pin.fields:
                    self.fail("%s given twice in pin %s" % (keyword, name), line)
                pin.fields[keyword] = " ".join(self.statement())
            elif keyword.startswith("ANTENNA"):
                words = [self.plain(word) for word in self.statement()]
                pin.antenna.append(" ".join([keyword] + words))
            elif keyword == "PORT":
                port_class, shapes = self.parse_geometry(allow_class=True)
                if not shapes:
                    self.fail("a port of pin %s has no shape" % name, line)
                pin.ports.append((port_class, tuple(sorted(shapes))))
            elif keyword == "END":
                self.end(name, line)
                return pin
            else:
                self.fail("unparsed statement '%s' in pin %s" % (keyword, name), line)

    def parse_geometry(self, allow_class):
        layer = None
        port_class = ""
        shapes = []
        while True:
            keyword, line = self.next()
            if keyword == "END":
                return port_class, shapes
            words = self.statement()
            if keyword == "CLASS" and allow_class and not shapes and layer is None:
                port_class = " ".join(words)
            elif keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name", line)
                layer = " ".join(words)
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    self.fail("%s before any LAYER" % keyword, line)
                mask = None
                if words[:1] == ["MASK"]:
                    if len(words) < 2:
                        self.fail("MASK without a number", line)
                    mask, words = words[1], words[2:]
                values = self.numbers(words, line)
                if keyword == "RECT":
                    if len(values) != 4:
                        self.fail("RECT with %d values" % len(values), line)
                    x0, y0, x1, y1 = values
                    values = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif len(values) < 6 or len(values) % 2:
                    self.fail("POLYGON with %d values" % len(values), line)
                shapes.append((layer, keyword, mask, tuple(values)))
            else:
                self.fail("unparsed statement '%s' in a port or obstruction" % keyword, line)


# Differences between two lists of items, each item once per occurrence
def only_in(first, second):
    counts = collections.Counter(list(first))
    counts.subtract(collections.Counter(list(second)))
    return sorted(item for item, count in counts.items() for _ in range(count) if count > 0)


def compare_macro(reference, new, differences):
    name = reference.name

    # Macro fields
    for field in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        old = reference.fields.get(field, "none")
        now = new.fields.get(field, "none")
        if old != now:
            differences.append("macro %s %s: %s in the reference, %s in the new abstract" % (name, field, old, now))
    for field, old, now in (("FOREIGN", reference.foreign, new.foreign), ("SITE", reference.sites, new.sites)):
        if sorted(old) != sorted(now):
            differences.append("macro %s %s: %s in the reference, %s in the new abstract" % (
                name, field, "; ".join(old) or "none", "; ".join(now) or "none"))

    # Pins
    for pin_name in only_in(reference.pins, new.pins):
        differences.append("pin %s: only in the reference" % pin_name)
    for pin_name in only_in(new.pins, reference.pins):
        differences.append("pin %s: only in the new abstract" % pin_name)
    for pin_name in sorted(set(reference.pins) & set(new.pins)):
        old = reference.pins[pin_name]
        now = new.pins[pin_name]
        for field in ("DIRECTION", "USE", "SHAPE"):
            if old.fields.get(field, "none") != now.fields.get(field, "none"):
                differences.append("pin %s %s: %s in the reference, %s in the new abstract" % (
                    pin_name, field, old.fields.get(field, "none"), now.fields.get(field, "none")))
        for statement in only_in(old.antenna, now.antenna):
            differences.append("pin %s: %s only in the reference" % (pin_name, statement))
        for statement in only_in(now.antenna, old.antenna):
            differences.append("pin %s: %s only in the new abstract" % (pin_name, statement))
        if sorted(old.ports) == sorted(now.ports):
            continue
        old_shapes = [shape for _, shapes in old.ports for shape in shapes]
        new_shapes = [shape for _, shapes in now.ports for shape in shapes]
        removed = only_in(old_shapes, new_shapes)
        added = only_in(new_shapes, old_shapes)
        for shape in removed:
            differences.append("pin %s: %s only in the reference" % (pin_name, shape_text(shape)))
        for shape in added:
            differences.append("pin %s: %s only in the new abstract" % (pin_name, shape_text(shape)))
        if not removed and not added:
            differences.append("pin %s: the same shapes in other ports (%d ports in the reference, %d in the new)" % (
                pin_name, len(old.ports), len(now.ports)))

    # Obstructions by layer
    for layer in sorted(set(reference.obstructions) | set(new.obstructions)):
        old = reference.obstructions.get(layer, [])
        now = new.obstructions.get(layer, [])
        for shape in only_in(old, now):
            differences.append("obstruction %s only in the reference" % shape_text(shape))
        for shape in only_in(now, old):
            differences.append("obstruction %s only in the new abstract" % shape_text(shape))


def describe(label, abstract):
    lines = []
    for macro in abstract.macros.values():
        supplies = sum(1 for pin in macro.pins.values() if pin.fields.get("USE") in ("POWER", "GROUND"))
        ports = sum(len(pin.ports) for pin in macro.pins.values())
        shapes = sum(len(shapes) for pin in macro.pins.values() for _, shapes in pin.ports)
        antenna = sum(len(pin.antenna) for pin in macro.pins.values())
        layers = ", ".join("%s %d" % (layer, len(macro.obstructions[layer])) for layer in sorted(macro.obstructions))
        fields = "; ".join("%s %s" % (field, macro.fields.get(field, "none"))
                           for field in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"))
        lines.append("%s: macro %s, %s; FOREIGN %s; SITE %s" % (
            label, macro.name, fields, "; ".join(macro.foreign) or "none", "; ".join(macro.sites) or "none"))
        lines.append("%s: %d pins (%d signal, %d supply), %d ports, %d port shapes, %d antenna statements" % (
            label, len(macro.pins), len(macro.pins) - supplies, supplies, ports, shapes, antenna))
        lines.append("%s: %d obstruction shapes on %d layers (%s)" % (
            label, sum(len(shapes) for shapes in macro.obstructions.values()), len(macro.obstructions),
            layers or "none"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts as a chip floorplan uses them.")
    parser.add_argument("reference", help="the abstract that the chip floorplan holds")
    parser.add_argument("new", help="the abstract that must equal it")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    # Drop an earlier report, so that a crash leaves none behind
    if arguments.report:
        try:
            os.remove(arguments.report)
        except FileNotFoundError:
            pass

    lines = ["Generated by scripts/compare_abstract.py from %s (reference) and %s (new)" % (
        arguments.reference, arguments.new), "", "compared: " + COMPARED, "choice: " + ANTENNA_CHOICE]
    print("abstract: compared: " + COMPARED)
    print("abstract: choice: " + ANTENNA_CHOICE)
    differences = []
    failure = None

    # Read both abstracts, then compare the header and each macro
    try:
        abstracts = {}
        for label, path in (("reference", arguments.reference), ("new", arguments.new)):
            print("abstract: reading %s" % path)
            abstracts[label] = Parser(path).parse()
            for line in describe(label, abstracts[label]):
                print("abstract: " + line)
                lines.append(line)
        reference, new = abstracts["reference"], abstracts["new"]
        for key in sorted(set(reference.header) | set(new.header)):
            old = reference.header.get(key, "none")
            now = new.header.get(key, "none")
            if old != now:
                differences.append("%s: %s in the reference, %s in the new abstract" % (key, old, now))
        for name in only_in(reference.macros, new.macros):
            differences.append("macro %s: only in the reference" % name)
        for name in only_in(new.macros, reference.macros):
            differences.append("macro %s: only in the new abstract" % name)
        for name in sorted(set(reference.macros) & set(new.macros)):
            compare_macro(reference.macros[name], new.macros[name], differences)
    except LefError as error:
        failure = str(error)
    except Exception as error:
        failure = "%s: %s" % (type(error).__name__, error)

    # Write the result
    lines += ["difference: " + difference for difference in differences]
    if failure is not None:
        result = "result: FAIL, the comparison cannot run: " + failure
    elif differences:
        result = "result: FAIL, %d difference%s" % (len(differences), "" if len(differences) == 1 else "s")
    else:
        result = "result: pass, the abstracts are equal"
    lines.append(result)
    for difference in differences:
        print("abstract: difference: " + difference)
    print("abstract: " + result)
    if arguments.report:
        with open(arguments.report, "w") as channel:
            channel.write("\n".join(lines) + "\n")
        print("abstract: report in " + arguments.report)
    return 1 if failure is not None or differences else 0


if __name__ == "__main__":
    sys.exit(main())
