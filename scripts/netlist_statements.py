"""Statements of a flat structural Verilog netlist, for the synthesis-side scripts."""
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "tri0", "tri1", "wand", "wor"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"\s*" + IDENTIFIER + r"\s+(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*\(", re.S)


def statements(text):
    """Split the text into statements, each with its own ';' or endmodule."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    parts = re.split(r"(;|\bendmodule\b)", text)
    for body, end in zip(parts[0::2], parts[1::2]):
        yield body + end


def instance(statement):
    """(cell, name) of an instance statement, else None."""
    match = INSTANCE.match(statement)
    if not match or match.group(1) in KEYWORDS:
        return None
    return match.group(1), match.group(2).lstrip("\\")
