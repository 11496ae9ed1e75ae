#!/usr/bin/env python3
# ============================================================================
#  base_digest.py    Digest of a routed block's base layers
# ============================================================================

import argparse
import hashlib
import re
import sys
import time
import zlib
from pathlib import Path

BUCKETS = 256
SHOWN_BUCKETS = 20
SHOWN_LINES = 40

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}
IGNORED = {"SOURCE", "EEQMASTER", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
FIGURES = ("design", "die", "rows", "components", "placed", "fixed", "cover", "unplaced", "masters")

# Sections skipped whole, up to their END line
BLOCKS = {"VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
          "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "REGIONS", "STYLES", "PROPERTYDEFINITIONS"}

QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class BadInput(Exception):
    pass


def split(text):
    return QUOTED.findall(text) if '"' in text else text.split()


def bucket_of(name):
    return zlib.crc32(name.encode()) % BUCKETS


class Microns:
    """Exact decimal microns of DEF database units."""

    def __init__(self, units):
        if units <= 0:
            raise BadInput(f"UNITS DISTANCE MICRONS {units} is no positive number")
        digits = next((digits for digits in range(7) if 10 ** digits % units == 0), None)
        if digits is None:
            raise BadInput(f"UNITS DISTANCE MICRONS {units} is no decimal fraction of a micron")
        self.digits = digits
        self.factor = 10 ** digits // units
        self.cache = {}

    def __call__(self, value):
        found = self.cache.get(value)
        if found is not None:
            return found
        whole, fraction = divmod(abs(value) * self.factor, 10 ** self.digits)
        found = str(whole)
        if fraction:
            found += "." + f"{fraction:0{self.digits}d}".rstrip("0")
        if value < 0:
            found = "-" + found
        self.cache[value] = found
        return found


def number(text, where):
    try:
        return int(text)
    except ValueError:
        raise BadInput(f"{where}: {text!r} is no integer") from None


# DEF reading

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = {}
        self.components = {}
        self.statuses = dict.fromkeys(PLACEMENTS, 0)
        self.masters = set()
        self.microns = None


def statements(lines, path):
    """Top-level statements up to ';', and the END lines, each with its
    first line number."""
    tokens = []
    start = None
    for number, line in lines:
        words = split(line)
        if not words:
            continue
        if not tokens:
            start = number
            if words[0] == "END" or words == ["PROPERTYDEFINITIONS"]:
                yield start, words
                continue
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
    if tokens:
        raise BadInput(f"{path}:{start}: statement {' '.join(tokens[:6])!r} ends without ';'")


def skip_block(lines, keyword, path, start):
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", keyword]:
            return
    raise BadInput(f"{path}:{start}: {keyword} has no END {keyword}")


def point(tokens, index, where):
    found = tokens[index:index + 4]
    if len(found) != 4 or found[0] != "(" or found[3] != ")":
        raise BadInput(f"{where}: expected a point ( x y ), got {' '.join(found)!r}")
    return number(found[1], where), number(found[2], where)


def read_die(tokens, layout, where):
    if layout.microns is None:
        raise BadInput(f"{where}: DIEAREA before UNITS DISTANCE MICRONS")
    body = tokens[1:-1]
    if len(body) % 4 or len(body) < 8:
        raise BadInput(f"{where}: DIEAREA {' '.join(body)!r} is no rectangle or polygon")
    points = [point(body, index, where) for index in range(0, len(body), 4)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    microns = layout.microns
    return " ".join(f"{microns(x)} {microns(y)}" for x, y in points)


def read_row(tokens, layout, where):
    if layout.microns is None:
        raise BadInput(f"{where}: ROW before UNITS DISTANCE MICRONS")
    body = tokens[1:-1]
    if "+" in body:
        body = body[:body.index("+")]
    if len(body) < 5 or body[4] not in ORIENTATIONS:
        raise BadInput(f"{where}: unparsed row {' '.join(tokens)!r}")
    name, site, x, y, orientation = body[:5]
    rest = body[5:]
    count = ["1", "1"]
    step = ["0", "0"]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY" or not (rest[1].isdigit() and rest[3].isdigit()):
            raise BadInput(f"{where}: unparsed row {' '.join(tokens)!r}")
        count = rest[1:4:2]
        rest = rest[4:]
    if rest[:1] == ["STEP"]:
        if len(rest) < 3:
            raise BadInput(f"{where}: unparsed row {' '.join(tokens)!r}")
        step = [layout.microns(number(value, where)) for value in rest[1:3]]
        rest = rest[3:]
    if rest:
        raise BadInput(f"{where}: unparsed row {' '.join(tokens)!r}")
    if name in layout.rows:
        raise BadInput(f"{where}: row {name} given twice")
    microns = layout.microns
    layout.rows[name] = (f"ROW {name} {site} {microns(number(x, where))} {microns(number(y, where))} {orientation} "
                         f"{count[0]} {count[1]} {step[0]} {step[1]}")


def read_component(tokens, layout, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise BadInput(f"{where}: unparsed component {' '.join(tokens)!r}")
    name, master = tokens[1], tokens[2]
    status = None
    place = "- - -"
    mask = ""
    end = len(tokens) - 1
    index = 3
    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            raise BadInput(f"{where}: unparsed component {' '.join(tokens)!r}")
        keyword = tokens[index + 1]
        following = index + 2
        while following < end and tokens[following] != "+":
            following += 1
        values = tokens[index + 2:following]
        if keyword in PLACEMENTS:
            if status is not None:
                raise BadInput(f"{where}: component {name} has two placement statuses")
            status = keyword
            if keyword == "UNPLACED" and not values:
                pass
            elif len(values) == 5 and values[4] in ORIENTATIONS:
                x, y = point(values, 0, where)
                place = f"{layout.microns(x)} {layout.microns(y)} {values[4]}"
            else:
                raise BadInput(f"{where}: component {name}: unparsed {keyword} {' '.join(values)!r}")
        elif keyword == "MASKSHIFT" and len(values) == 1:
            mask = f" MASKSHIFT {values[0]}"
        elif keyword == "SOURCE" and len(values) == 1 and values[0] in SOURCES:
            pass
        elif keyword in IGNORED - {"SOURCE"} and values:
            pass
        else:
            raise BadInput(f"{where}: component {name}: unparsed + {keyword} {' '.join(values)!r}")
        index = following
    if status is None:
        status = "UNPLACED"
    if name in layout.components:
        raise BadInput(f"{where}: component {name} given twice")
    layout.statuses[status] += 1
    layout.masters.add(master)
    layout.components[name] = f"COMPONENT {name} {master} {status} {place}{mask}"


def read_components(lines, layout, declared, path, start):
    if layout.microns is None:
        raise BadInput(f"{path}:{start}: COMPONENTS before UNITS DISTANCE MICRONS")
    tokens = []
    first = None
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END COMPONENTS"):
            if tokens:
                raise BadInput(f"{path}:{first}: component {' '.join(tokens[:3])!r} ends without ';'")
            break
        if text.startswith("- ") and tokens:
            raise BadInput(f"{path}:{first}: component {' '.join(tokens[:3])!r} ends without ';'")
        if not tokens:
            first = number
            if not text.startswith("- "):
                raise BadInput(f"{path}:{number}: unparsed component line {text[:80]!r}")
        tokens.extend(split(text))
        if tokens[-1] == ";":
            read_component(tokens, layout, f"{path}:{first}")
            tokens = []
    else:
        raise BadInput(f"{path}:{start}: COMPONENTS has no END COMPONENTS")
    if len(layout.components) != declared:
        raise BadInput(f"{path}:{start}: COMPONENTS declares {declared} components, the section holds {len(layout.components)}")


def read_def(path):
    layout = Layout()
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}") from None
    with handle:
        try:
            return read_sections(enumerate(handle, 1), layout, path)
        except UnicodeDecodeError as error:
            raise BadInput(f"{path}: no text DEF, {error.reason}") from None


def read_sections(lines, layout, path):
    sections = set()
    ended = False
    for start, tokens in statements(lines, path):
        keyword = tokens[0]
        where = f"{path}:{start}"
        if ended:
            raise BadInput(f"{where}: text after END DESIGN")
        if keyword == "DESIGN" and len(tokens) == 3:
            layout.design = tokens[1]
        elif keyword == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5 or not tokens[3].isdigit():
                raise BadInput(f"{where}: unparsed {' '.join(tokens)!r}")
            layout.units = int(tokens[3])
            layout.microns = Microns(layout.units)
        elif keyword == "DIEAREA":
            if layout.die is not None:
                raise BadInput(f"{where}: second DIEAREA")
            layout.die = read_die(tokens, layout, where)
        elif keyword == "ROW":
            read_row(tokens, layout, where)
        elif keyword == "COMPONENTS":
            if "COMPONENTS" in sections:
                raise BadInput(f"{where}: second COMPONENTS section")
            if len(tokens) != 3 or not tokens[1].isdigit():
                raise BadInput(f"{where}: unparsed {' '.join(tokens)!r}")
            sections.add(keyword)
            read_components(lines, layout, int(tokens[1]), path, start)
        elif keyword in BLOCKS:
            sections.add(keyword)
            skip_block(lines, keyword, path, start)
        elif tokens == ["END", "DESIGN"]:
            ended = True
        elif keyword == "END":
            raise BadInput(f"{where}: {' '.join(tokens)!r} closes no section")
    if not ended:
        raise BadInput(f"{path}: no END DESIGN, the DEF is cut short")
    missing = [name for name, value in (("DESIGN", layout.design), ("UNITS DISTANCE MICRONS", layout.units),
                                        ("DIEAREA", layout.die)) if value is None]
    missing += [name for name, value in (("ROW", layout.rows), ("COMPONENTS", "COMPONENTS" in sections)) if not value]
    if missing:
        raise BadInput(f"{path}: no {', no '.join(missing)}")
    return layout


# Digest

class Digest:
    def __init__(self):
        self.figures = {}
        self.buckets = {}


def floorplan_lines(layout):
    return [f"DESIGN {layout.design}", f"DIEAREA {layout.die}"] + [layout.rows[name] for name in sorted(layout.rows)]


def digest_layout(layout, listing_path=None):
    """The digest of the canonical listing, which it writes where asked."""
    floorplan = floorplan_lines(layout)
    names = sorted(layout.components)
    components = [layout.components[name] for name in names]
    text = "\n".join(floorplan + components) + "\n"
    data = text.encode()

    digest = Digest()
    die = layout.die.split()
    digest.figures = {
        "design": layout.design,
        "die": layout.die,
        "rows": str(len(layout.rows)),
        "components": str(len(components)),
        **{status.lower(): str(count) for status, count in layout.statuses.items()},
        "masters": str(len(layout.masters)),
        "hash": hashlib.sha256(data).hexdigest(),
        "floorplan": hashlib.sha256(("\n".join(floorplan) + "\n").encode()).hexdigest(),
    }
    digest.size = f"{float(die[-2]) - float(die[0]):g} x {float(die[-1]) - float(die[1]):g} um" if len(die) == 4 else "polygon"

    grouped = [[] for _ in range(BUCKETS)]
    for name, line in zip(names, components):
        grouped[bucket_of(name)].append(line)
    for bucket, lines in enumerate(grouped):
        digest.buckets[bucket] = (len(lines), hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()[:16])

    if listing_path:
        Path(listing_path).write_bytes(data)
    return digest


def file_hash(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_digest(path, digest, def_path):
    lines = [
        f"# Generated by flow/checks/base_digest.py from {def_path}",
        f"# (file SHA-256 {file_hash(def_path)}).",
        "# The hash is the SHA-256 of the canonical listing of the base layers: the",
        "# die, every row and every component's master, placement status, location",
        "# and orientation, in microns. The floorplan hash covers the die and rows;",
        f"# each bucket holds the components whose name's CRC-32 modulo {BUCKETS} is its",
        "# number, with their count and a shortened hash. Rewrite it only for a new",
        "# taped-out base.",
    ]
    lines += [f"{key} {value}" for key, value in digest.figures.items()]
    lines += [f"bucket {bucket} {count} {value}" for bucket, (count, value) in sorted(digest.buckets.items())]
    Path(path).write_text("\n".join(lines) + "\n")


def read_digest(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}") from None
    digest = Digest()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "bucket":
            if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit():
                raise BadInput(f"{path}:{number}: unparsed bucket line {line!r}")
            digest.buckets[int(fields[1])] = (int(fields[2]), fields[3])
        elif len(fields) >= 2:
            digest.figures[fields[0]] = " ".join(fields[1:])
        else:
            raise BadInput(f"{path}:{number}: unparsed line {line!r}")
    missing = [key for key in FIGURES + ("hash", "floorplan") if key not in digest.figures]
    if missing:
        raise BadInput(f"{path}: no {', '.join(missing)}")
    if sorted(digest.buckets) != list(range(BUCKETS)):
        raise BadInput(f"{path}: holds {len(digest.buckets)} buckets, expected {BUCKETS}")
    return digest


# Comparison

def differing_lines(base_listing, layout, digest, buckets, floorplan):
    """Lines of a saved listing of the base, against the layout, in the
    buckets that differ."""
    path = Path(base_listing)
    if not path.is_file():
        return [f"note: no saved listing of the base at {path}, so the cells are not named"]
    data = path.read_bytes()
    if hashlib.sha256(data).hexdigest() != digest.figures["hash"]:
        return [f"note: {path} is no listing of the digest's base, so the cells are not named"]

    wanted = set(buckets)
    before = set()
    for line in data.decode().splitlines():
        if line.startswith("COMPONENT "):
            if bucket_of(line.split(" ", 2)[1]) in wanted:
                before.add(line)
        elif floorplan:
            before.add(line)
    after = {line for name, line in layout.components.items() if bucket_of(name) in wanted}
    if floorplan:
        after.update(floorplan_lines(layout))

    lines = [f"differing lines against {path} (- base, + this DEF):"]
    changes = sorted([(line.split()[1], 0, line) for line in before - after] +
                     [(line.split()[1], 1, line) for line in after - before])
    lines += [f"  {'-+'[side]} {line}" for _, side, line in changes[:SHOWN_LINES]]
    if len(changes) > SHOWN_LINES:
        lines.append(f"  ... and {len(changes) - SHOWN_LINES} more")
    return lines


def compare(digest, expected, layout, base_listing):
    lines = []
    failed = False
    for key in FIGURES:
        if digest.figures[key] != expected.figures[key]:
            lines.append(f"FAIL {key}: {digest.figures[key]}, digest {expected.figures[key]}")
            failed = True
    floorplan = digest.figures["floorplan"] != expected.figures["floorplan"]
    if floorplan:
        lines.append("FAIL floorplan: die or rows differ")
        failed = True

    buckets = [bucket for bucket in range(BUCKETS) if digest.buckets[bucket] != expected.buckets[bucket]]
    for bucket in buckets[:SHOWN_BUCKETS]:
        count, value = digest.buckets[bucket]
        base_count, base_value = expected.buckets[bucket]
        lines.append(f"FAIL bucket {bucket}: count {count}, digest {base_count}; hash {value}, digest {base_value}")
    if len(buckets) > SHOWN_BUCKETS:
        lines.append(f"FAIL ... and {len(buckets) - SHOWN_BUCKETS} more buckets")
    failed = failed or bool(buckets)

    if digest.figures["hash"] != expected.figures["hash"]:
        failed = True
    if failed and base_listing:
        lines += differing_lines(base_listing, layout, expected, buckets, floorplan)
    return failed, lines


def main():
    parser = argparse.ArgumentParser(description="Digest of the base layers of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="DIGEST", help="write the digest of the DEF")
    mode.add_argument("--compare", metavar="DIGEST", help="compare the DEF with a committed digest")
    parser.add_argument("--listing", help="write the canonical listing here")
    parser.add_argument("--base-listing", help="a saved listing of the base, to name differing lines on a failure")
    parser.add_argument("--report", help="write the verdict lines here too")
    args = parser.parse_args()

    lines = [f"base digest of {args.def_path}" + (f" against {args.compare}" if args.compare else "")]
    status = 0
    started = time.monotonic()
    try:
        expected = read_digest(args.compare) if args.compare else None
        layout = read_def(args.def_path)
        digest = digest_layout(layout, args.listing)
        figures = digest.figures
        summary = (f"{figures['components']} components ({figures['placed']} placed, {figures['fixed']} fixed), "
                   f"{figures['rows']} rows, die {digest.size}, hash {figures['hash']}")
        if args.write:
            write_digest(args.write, digest, args.def_path)
            lines.append(f"wrote {args.write}: {summary}")
        else:
            failed, found = compare(digest, expected, layout, args.base_listing)
            lines += found
            if failed:
                lines.append(f"FAIL base layers differ from {args.compare}: {summary}")
                status = 1
            else:
                lines.append(f"PASS base layers equal to {args.compare}: {summary}")
        if args.listing and (args.write or status):
            lines.append(f"listing {args.listing}")
    except (BadInput, OSError, UnicodeDecodeError) as error:
        lines.append(f"FAIL cannot digest: {error}")
        status = 2
    lines.append(f"time {time.monotonic() - started:.1f} s")

    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
