"""Outline and pins of a block's abstract LEF compared with those of an earlier abstract."""

import argparse
import sys

# Statements of the macro that make its outline
OUTLINE = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}

# A pin's own statements that the block's wiring sets. They are shown where they differ, but do
# not fail the check, since a rerouted port net changes them without moving the pin.
ANTENNA = "ANTENNA"


class LefError(Exception):
    pass


# Statements that open or close a block and end with their line, without a semicolon
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


def statements(path):
    """The file's statements as word lists, comments and blank lines left out."""
    found = []
    current = []
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not current and words[0] in BLOCKS:
                found.append(words)
                continue
            for word in words:
                if word.endswith(";"):
                    if word != ";":
                        current.append(word[:-1])
                    found.append(current)
                    current = []
                else:
                    current.append(word)
    if current:
        raise LefError(f"{path} ends inside a statement: {' '.join(current)}")
    return found


def plain(words):
    """A statement with its numbers written to the database's 0.001 um, so that 1320 equals 1320.000."""
    out = []
    for word in words:
        try:
            out.append(f"{float(word):.3f}")
        except ValueError:
            out.append(word)
    return " ".join(out)


def abstract(path):
    """Macro name, outline statements and pins ({name: (own statements, antenna statements, ports)})."""
    macro = None
    outline = []
    pins = {}
    order = []
    pin = None
    port = None
    obstruction = False
    for words in statements(path):
        head = words[0]
        if head == "MACRO":
            if macro is not None:
                raise LefError(f"{path} holds more than one macro")
            macro = words[1]
        elif macro is None:
            continue
        elif head == "END" and len(words) == 1:
            if port is not None:
                pins[pin][2].append(tuple(port))
                port = None
            elif obstruction:
                obstruction = False
            else:
                raise LefError(f"{path}: END outside a port or obstruction")
        elif head == "END" and words[1] == macro:
            break
        elif head == "END" and pin is not None and words[1] == pin:
            pin = None
        elif obstruction:
            continue
        elif head == "OBS":
            obstruction = True
        elif head == "PIN":
            pin = words[1]
            if pin in pins:
                raise LefError(f"{path}: pin {pin} appears twice")
            pins[pin] = ([], [], [])
            order.append(pin)
        elif head == "PORT":
            if pin is None:
                raise LefError(f"{path}: PORT outside a pin")
            port = []
            layer = None
        elif port is not None and head == "LAYER":
            layer = words[1]
        elif port is not None:
            port.append(f"{layer} {plain(words)}")
        elif pin is not None:
            pins[pin][1 if head.startswith(ANTENNA) else 0].append(" ".join(words))
        elif head in OUTLINE:
            outline.append(plain(words))
    if macro is None:
        raise LefError(f"{path} holds no macro")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pin")
    return macro, outline, pins, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="abstract LEF whose pins must stay")
    parser.add_argument("changed")
    args = parser.parse_args()

    try:
        before = abstract(args.release)
        after = abstract(args.changed)
    except (OSError, LefError) as error:
        print(f"lef_pins: {error}")
        return 1

    faults = []
    if before[0] != after[0]:
        faults.append(f"macro {before[0]} became {after[0]}")
    if before[1] != after[1]:
        faults.append(f"outline {'; '.join(before[1])} became {'; '.join(after[1])}")
    for name in before[3]:
        if name not in after[2]:
            faults.append(f"pin {name} removed")
    for name in after[3]:
        if name not in before[2]:
            faults.append(f"pin {name} added")
    # Pins are matched by name. The writer lists them in the database's order, which has no
    # meaning in a LEF and puts the supply pins first once a layout is read back from DEF.
    common = [name for name in before[3] if name in after[2]]
    antenna = 0
    for name in common:
        old, new = before[2][name], after[2][name]
        if old[0] != new[0]:
            faults.append(f"pin {name}: {'; '.join(old[0])} became {'; '.join(new[0])}")
        if sorted(old[2]) != sorted(new[2]):
            old_shapes = {shape for port in old[2] for shape in port}
            new_shapes = {shape for port in new[2] for shape in port}
            lost = sorted(old_shapes - new_shapes)
            gained = sorted(new_shapes - old_shapes)
            faults.append(f"pin {name}: ports differ, {len(lost)} shapes lost ({'; '.join(lost[:2])}), "
                          f"{len(gained)} gained ({'; '.join(gained[:2])})")
        if old[1] != new[1]:
            antenna += 1
            print(f"lef_pins: pin {name}: antenna figures differ")

    print(f"lef_pins: macro {before[0]}, {len(before[3])} pins in {args.release}, {len(after[3])} in {args.changed}")
    for fault in faults:
        print(f"  PIN CHANGED  {fault}")
    if faults:
        print(f"lef_pins: {len(faults)} differences in the outline and pins")
        return 1
    print(f"lef_pins: outline and every pin's name, direction, use and shapes as in the release, "
          f"{antenna} pins with other antenna figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
