import re
from pathlib import Path


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line.split("#", 1)[0].strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False}
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["block"] = words[1] == "BLOCK"
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]
