import hashlib
import json
import re
import subprocess
from pathlib import Path


class Failure(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing input {path}")
    return path.read_text().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed number '{text}' in {where}")


def signoff_report(folder, commit):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Failure(f"missing input {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Failure(f"{path}: no '{key}'")

    # Files under build/ are results outside the repository, so only the sources can be compared.
    sources = {name: digest for name, digest in report["inputs"].items() if not name.startswith("build/")}
    if not sources:
        raise Failure(f"{path}: no source among the inputs, so the run's commit can't be confirmed")
    for name, digest in sources.items():
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if shown.returncode != 0:
            raise Failure(f"{path}: {name} is not in commit {commit}")
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            raise Failure(f"{path}: {name} differs from its copy in commit {commit}, so the run is not of that commit")
    return report


def run_name(report, folder, expected):
    # a grade's run and the 1.0 run share one layout, so only the configuration name tells them apart
    if report.get("name") != expected:
        raise Failure(f"{Path(folder) / 'report.json'} is a run of {report.get('name')}, not of {expected}")
    if not report.get("not_run"):
        return f"whole sign-off run {expected} ({folder})", ""
    return (f"sign-off run {expected} ({folder})",
            f"The run checked only {', '.join(report['checks'])}, and left the other {len(report['not_run'])} "
            "checks out. ")


def layout_digest(report, def_path):
    def_path = Path(def_path)
    if not def_path.is_file():
        raise Failure(f"missing input {def_path}")
    recorded = report["inputs"].get(str(def_path))
    if recorded is None:
        raise Failure(f"the sign-off report lists no input {def_path}")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if digest != recorded:
        raise Failure(f"{def_path} is not the layout that was signed off")
    return digest


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def def_instances(def_path, masters):
    units = None
    die = None
    found = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    name = match.group(1).replace("\\", "")
                    found[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or die is None or not inside:
        raise Failure(f"{def_path}: no units, die area or components")
    scale = 1.0 / units
    return ([value * scale for value in die[:4]],
            {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in found.items()})


def lef_sizes(paths, masters):
    sizes = {}
    for path in paths:
        current = None
        for line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current in masters and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (number(words[1], path), number(words[3], path))
    missing = sorted(set(masters) - sizes.keys())
    if missing:
        raise Failure(f"no size for {missing[0]} in {' '.join(str(path) for path in paths)}")
    return sizes


def table(heading, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def title(text, mark="="):
    return f"{text}\n{mark * len(text)}"
