#!/usr/bin/env python3
# Lockstep register comparison

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
WRAPPER = Path(__file__).resolve().parent / "kpse_lockstep.sv"

# The planted fault: a reset value that the gating leaves alone
FAULT_FILE = "kpse_drain.sv"
FAULT_FROM = "ctu_count <= 16'd0;"
FAULT_TO = "ctu_count <= 16'd1;"
FAULT_REGISTER = "u_drain.ctu_count"

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assign", "assert", "begin", "bit", "byte", "case",
    "default", "else", "end", "endcase", "endfunction", "endgenerate", "endmodule", "endtask", "enum", "final",
    "for", "function", "generate", "genvar", "if", "import", "initial", "inout", "input", "int", "integer",
    "localparam", "logic", "longint", "negedge", "output", "packed", "parameter", "posedge", "property", "reg",
    "shortint", "signed", "struct", "task", "typedef", "union", "unsigned", "var", "wire",
}

TOKEN = re.compile(r"""
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d[\d_]*)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<operator><<=|>>=|===|!==|<=|>=|==|!=|&&|\|\||::|\+:|-:|<<|>>|\+\+|--|\*\*)
  | (?P<punct>\S)
""", re.X)


class ReadError(Exception):
    pass


def tokens_of(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r'"(\\.|[^"\\])*"', '""', text)
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            found.append((match.group(0), number))
    return found


class Scope:
    def __init__(self, kind, label=None, parent=None, genvar=None, start=None, limit=None, conditions=None):
        self.kind = kind
        self.label = label
        self.parent = parent
        self.genvar = genvar
        self.start = start
        self.limit = limit
        self.conditions = conditions or []
        self.declared = {}
        self.localparams = []
        self.registers = []
        self.instances = []
        self.children = []
        if parent:
            parent.children.append(self)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.top = Scope("module")
        self.ports = []


class Reader:
    def __init__(self, path, modules, params):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0
        self.modules = modules
        self.params = params

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ReadError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        text = self.tokens[self.position][0]
        if expected is not None and text != expected:
            self.fail(f"expected '{expected}', found '{text}'")
        self.position += 1
        return text

    def until(self, stop=";"):
        # tokens up to the stop token at depth 0, which is consumed
        depth = 0
        taken = []
        while True:
            text = self.take()
            if text == stop and depth == 0:
                return taken
            if text in "([{":
                depth += 1
            elif text in ")]}":
                depth -= 1
            taken.append(text)

    def balanced(self):
        # a bracketed group from its opening token
        opening = self.take()
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        depth = 1
        taken = [opening]
        while depth:
            text = self.take()
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
            taken.append(text)
        return taken

    def statement(self):
        # one procedural statement, as a token list
        if self.peek() == "begin":
            depth = 0
            taken = []
            while True:
                text = self.take()
                taken.append(text)
                if text in ("begin", "case", "fork"):
                    depth += 1
                elif text in ("end", "endcase", "join"):
                    depth -= 1
                    if depth == 0:
                        return taken
        return self.until(";") + [";"]

    def read(self):
        while self.position < len(self.tokens):
            text = self.take()
            if text == "module":
                self.read_module()
            elif text == "package":
                self.read_package()

    def read_package(self):
        self.take()
        self.until(";")
        while self.peek() != "endpackage":
            text = self.take()
            if text == "localparam":
                self.params.append(self.until(";"))
            elif text == "typedef":
                self.until(";")
        self.take("endpackage")

    def read_module(self):
        name = self.take()
        module = Module(name, self.path)
        if name in self.modules:
            self.fail(f"module {name} defined twice")
        self.modules[name] = module
        while self.peek() not in ("(", ";"):
            if self.peek() == "#":
                self.take()
                self.balanced()
            elif self.peek() == "import":
                self.until(";")
            else:
                self.take()
        if self.peek() == "(":
            header = self.balanced()[1:-1]
            for chunk in split_top(header, ","):
                declared = declaration_name(chunk)
                if declared:
                    module.ports.append(declared[0])
                    module.top.declared[declared[0]] = declared[1]
        self.take(";")
        self.read_items(module, module.top)

    def read_items(self, module, scope):
        while True:
            text = self.peek()
            if text is None:
                self.fail("no endmodule")
            if text == "endmodule":
                if scope is not module.top:
                    self.fail("endmodule inside a generate block")
                self.take()
                return
            if text == "end":
                if scope is module.top:
                    self.fail("unmatched end")
                self.take()
                if self.peek() == ":":
                    self.take()
                    self.take()
                return
            self.read_item(module, scope)

    def read_block(self, module, scope):
        # a generate block body: begin : label ... end
        self.take("begin")
        if self.peek() != ":":
            self.fail(f"unnamed generate block in {module.name}; the lockstep reader needs every block named")
        self.take(":")
        scope.label = self.take()
        self.read_items(module, scope)

    def read_if(self, module, scope, earlier):
        self.take("if")
        condition = self.balanced()[1:-1]
        branch = Scope("if", parent=scope, conditions=[("not", c) for c in earlier] + [("is", condition)])
        self.read_block(module, branch)
        if self.peek() == "else":
            self.take()
            if self.peek() == "if":
                self.read_if(module, scope, earlier + [condition])
            else:
                other = Scope("if", parent=scope, conditions=[("not", c) for c in earlier + [condition]])
                self.read_block(module, other)

    def read_item(self, module, scope):
        text = self.peek()
        if text in ("generate", "endgenerate"):
            self.take()
        elif text == "for":
            self.take()
            header = self.balanced()[1:-1]
            match = re.fullmatch(r"genvar (\w+) = (.+) ; \1 < (.+) ; \1 \+\+", " ".join(header))
            if not match:
                self.fail(f"generate loop header not understood: {' '.join(header)}")
            loop = Scope("for", parent=scope, genvar=match.group(1), start=match.group(2).split(),
                         limit=match.group(3).split())
            self.read_block(module, loop)
        elif text == "if":
            self.read_if(module, scope, [])
        elif text == "begin":
            self.read_block(module, Scope("if", parent=scope))
        elif text == "always_ff" or text == "always":
            self.take()
            sensitivity = []
            if self.peek() == "@":
                self.take()
                sensitivity = self.balanced() if self.peek() == "(" else [self.take()]
            body = self.statement()
            clocked = text == "always_ff" or "posedge" in sensitivity or "negedge" in sensitivity
            if clocked:
                for name in assigned_names(body):
                    if name not in [r[0] for r in scope.registers]:
                        scope.registers.append((name, self.tokens[self.position - 1][1]))
        elif text in ("always_comb", "always_latch", "initial", "final"):
            self.take()
            if self.peek() == "@":
                self.take()
                if self.peek() == "(":
                    self.balanced()
                else:
                    self.take()
            self.statement()
        elif text in ("function", "task"):
            self.take()
            closing = "end" + text
            while self.take() != closing:
                pass
            if self.peek() == ":":
                self.take()
                self.take()
        elif text in ("assign", "typedef", "import", "genvar", "parameter", "assert", "default"):
            self.take()
            self.until(";")
        elif text == "localparam":
            self.take()
            statement = self.until(";")
            scope.localparams.append(statement)
            for chunk in split_top(statement, ","):
                declared = declaration_name(chunk)
                if declared:
                    scope.declared[declared[0]] = declared[1]
        elif text == ";":
            self.take()
        elif self.peek(1) == ":" and self.peek(2) in ("assert", "assume", "cover"):
            self.take()
            self.take()
            self.until(";")
        else:
            statement = self.until(";")
            kind = instance_of(statement)
            if kind:
                scope.instances.append(kind)
            else:
                for chunk in split_top(statement, ","):
                    declared = declaration_name(chunk)
                    if not declared:
                        self.fail(f"item not understood: {' '.join(statement[:12])}")
                    scope.declared[declared[0]] = declared[1]


def split_top(tokens, separator):
    chunks = [[]]
    depth = 0
    for text in tokens:
        if text in "([{":
            depth += 1
        elif text in ")]}":
            depth -= 1
        if text == separator and depth == 0:
            chunks.append([])
        else:
            chunks[-1].append(text)
    return [chunk for chunk in chunks if chunk]


def declaration_name(chunk):
    # name and unpacked dimension count of one declarator
    depth = 0
    name = None
    dimensions = 0
    for text in chunk:
        if text == "=" and depth == 0:
            break
        if text in "([{":
            if depth == 0 and text == "[" and name is not None:
                dimensions += 1
            depth += 1
        elif text in ")]}":
            depth -= 1
        elif depth == 0 and re.fullmatch(r"[A-Za-z_]\w*", text) and text not in KEYWORDS:
            name = text
            dimensions = 0
    return (name, dimensions) if name else None


def instance_of(statement):
    # (module, instance) of an instantiation, or None
    if len(statement) < 3 or not re.fullmatch(r"[A-Za-z_]\w*", statement[0]) or statement[0] in KEYWORDS:
        return None
    index = 1
    if statement[index] == "#":
        depth = 0
        index += 1
        while True:
            text = statement[index]
            depth += text == "("
            depth -= text == ")"
            index += 1
            if depth == 0:
                break
    if index + 1 < len(statement) and re.fullmatch(r"[A-Za-z_]\w*", statement[index]) and statement[index + 1] == "(":
        return statement[0], statement[index]
    return None


def assigned_names(body):
    # variables on the left of a nonblocking assignment
    names = []
    for index, text in enumerate(body):
        if text != "<=":
            continue
        back = index - 1
        while back >= 0:
            if body[back] == "]":
                depth = 0
                while True:
                    depth += body[back] == "]"
                    depth -= body[back] == "["
                    back -= 1
                    if depth == 0:
                        break
            elif back >= 1 and body[back - 1] == "." and re.fullmatch(r"\w+", body[back]):
                back -= 2
            else:
                break
        if back < 0 or not re.fullmatch(r"[A-Za-z_]\w*", body[back]) or body[back] in KEYWORDS:
            continue
        before = body[back - 1] if back > 0 else ";"
        if before in (";", "begin", "end", "else", ")", ":", "endcase", "default") and body[back] not in names:
            names.append(body[back])
    return names


def evaluate(tokens, values):
    words = []
    for text in tokens:
        if re.fullmatch(r"\d+'[sS]?[dD][\d_]+", text):
            words.append(str(int(text.split("'")[1][1:].replace("_", ""))))
        elif re.fullmatch(r"[\d_]+", text):
            words.append(text.replace("_", ""))
        elif re.fullmatch(r"[A-Za-z_]\w*", text):
            if text not in values:
                raise ReadError(f"no value for {text}")
            words.append(str(values[text]))
        else:
            words.append({"/": "//", "&&": " and ", "||": " or ", "!": " not "}.get(text, text))
    return eval(" ".join(words), {"__builtins__": {}})


def note_localparams(statements, values):
    for statement in statements:
        if "=" not in statement:
            continue
        left = statement[:statement.index("=")]
        name = declaration_name(left)
        try:
            values[name[0]] = int(evaluate(statement[statement.index("=") + 1:], values))
        except Exception:
            pass


def elaborate(modules, params, top):
    # every register of the hierarchy, with its unpacked dimension count
    package = {}
    note_localparams(params, package)
    registers = {}
    instances = []

    def resolve(scope, name):
        while scope is not None:
            if name in scope.declared:
                return scope, scope.declared[name]
            scope = scope.parent
        return None, None

    def walk_module(module, path):
        values = dict(package)
        walk_scope(module, module.top, path, values, {})

    def walk_scope(module, scope, path, values, concrete):
        values = dict(values)
        note_localparams(scope.localparams, values)
        here = path + scope_name(scope, values)
        concrete = dict(concrete)
        concrete[scope] = here
        for name, line in scope.registers:
            owner, dimensions = resolve(scope, name)
            if owner is None:
                raise ReadError(f"{module.path}:{line}: no declaration of register {name} in {module.name}")
            registers.setdefault(concrete[owner] + name, dimensions)
        for kind, name in scope.instances:
            if kind not in modules:
                raise ReadError(f"{module.path}: module {kind} of instance {name} was not read")
            instances.append(here + name)
            walk_module(modules[kind], here + name + ".")
        for child in scope.children:
            if child.kind == "for":
                start = evaluate(child.start, values)
                limit = evaluate(child.limit, values)
                for index in range(start, limit):
                    inner = dict(values)
                    inner[child.genvar] = index
                    walk_scope(module, child, here, inner, concrete)
            else:
                chosen = all(bool(evaluate(c, values)) == (kind == "is") for kind, c in child.conditions)
                if chosen:
                    walk_scope(module, child, here, values, concrete)

    def scope_name(scope, values):
        if scope.kind == "module":
            return ""
        if scope.kind == "for":
            return f"{scope.label}[{values[scope.genvar]}]."
        return f"{scope.label}."

    if top not in modules:
        raise ReadError(f"top {top} was not read")
    walk_module(modules[top], "")
    return registers, instances, modules[top]


def read_design(files):
    modules = {}
    params = []
    for path in files:
        Reader(Path(path), modules, params).read()
    return modules, params


def rename_release(text):
    text = re.sub(r"\bkpse_(\w+)", r"kpse15_\1", text)
    return re.sub(r"\bkpse\b", "kpse15", text)


def prepare(arguments):
    out = Path(arguments.out)
    base = arguments.base
    known = subprocess.run(["git", "-C", str(REPO), "cat-file", "-e", f"{base}^{{commit}}"], capture_output=True)
    if known.returncode != 0:
        sys.exit(f"lockstep: commit {base} is not in this checkout; fetch the release 1.5 history first")

    # release RTL from git, with its modules renamed
    shutil.rmtree(out / "release", ignore_errors=True)
    shutil.rmtree(out / "gated", ignore_errors=True)
    (out / "release").mkdir(parents=True)
    (out / "gated").mkdir(parents=True)
    old_design = json.loads(subprocess.run(["git", "-C", str(REPO), "show", f"{base}:design.json"],
                                           capture_output=True, text=True, check=True).stdout)
    shutil.rmtree(out / "mended", ignore_errors=True)
    for name in old_design["files"]:
        text = subprocess.run(["git", "-C", str(REPO), "show", f"{base}:{name}"],
                              capture_output=True, text=True, check=True).stdout
        (out / "mended" / name).parent.mkdir(parents=True, exist_ok=True)
        (out / "mended" / name).write_text(text)

    # Apply the RTL changes of later commits that are not clock gating, so
    # that both sides differ by the gating alone.
    for commit in arguments.mend:
        change = subprocess.run(["git", "-C", str(REPO), "diff", f"{commit}~1", commit, "--", "rtl"],
                                capture_output=True, text=True, check=True).stdout
        if not change:
            sys.exit(f"lockstep: commit {commit} changes no RTL")
        applied = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out / "mended")],
                                 input=change, capture_output=True, text=True)
        if applied.returncode != 0:
            sys.exit(f"lockstep: the RTL change of {commit} does not apply to {base}:\n{applied.stdout}")
        print(f"lockstep: RTL change of {commit} applied to the release copy")

    old_files = []
    for name in old_design["files"]:
        text = (out / "mended" / name).read_text()
        target = out / "release" / rename_release(Path(name).name)
        target.write_text(rename_release(text))
        old_files.append(target)
    print(f"lockstep: {len(old_files)} release files from {base}, modules renamed kpse15")

    # current RTL, with the top renamed and the fault planted on request
    new_design = json.loads((REPO / "design.json").read_text())
    new_files = []
    planted = 0
    for name in new_design["files"]:
        text = (REPO / name).read_text()
        if Path(name).name == new_design["top"] + ".sv" or re.search(rf"^module {new_design['top']}\b", text, re.M):
            text, count = re.subn(rf"^module {new_design['top']}\b", "module kpse_gated", text, flags=re.M)
            if count != 1:
                sys.exit(f"lockstep: top module {new_design['top']} not found once in {name}")
        if arguments.fault and Path(name).name == FAULT_FILE:
            planted = text.count(FAULT_FROM)
            text = text.replace(FAULT_FROM, FAULT_TO)
        target = out / "gated" / Path(name).name
        target.write_text(text)
        new_files.append(target)
    if arguments.fault:
        if planted != 1:
            sys.exit(f"lockstep: the fault '{FAULT_FROM}' occurs {planted} times in {FAULT_FILE}, not once")
        print(f"lockstep: fault planted in the copy of {FAULT_FILE}: '{FAULT_FROM}' made '{FAULT_TO}'")
    print(f"lockstep: {len(new_files)} files of the current RTL, top renamed kpse_gated")


    models = sorted((REPO / "sim").glob("*.v"))
    try:
        old_modules, old_params = read_design(old_files + models)
        new_modules, new_params = read_design(new_files + models)
        old_registers, old_instances, _ = elaborate(old_modules, old_params, "kpse15")
        new_registers, new_instances, new_top = elaborate(new_modules, new_params, "kpse_gated")
    except ReadError as error:
        sys.exit(f"lockstep: cannot read the RTL: {error}")

    # registers of both, and those of one side only
    common = [name for name in new_registers if name in old_registers]
    added = [name for name in new_registers if name not in old_registers]
    missing = [name for name in old_registers if name not in new_registers]
    changed = [name for name in common if new_registers[name] != old_registers[name]]
    outputs = [name for name in new_top.ports if name in output_ports(new_top)]
    new_only_instances = [name for name in new_instances if name not in old_instances]

    # sources in compile order, the bench last
    bench = [REPO / name for name in new_design["bench"]["files"]]
    sources = models + old_files + new_files + [WRAPPER] + bench
    (out / "sources.f").write_text("".join(f"{Path(path).resolve()}\n" for path in sources))

    lines = []
    for name in common:
        lines.extend(compare_lines(name, new_registers[name]))
    for name in outputs:
        lines.extend(compare_lines(name, 0))
    (out / "lockstep_compare.svh").write_text("\n".join(lines) + "\n")
    sizes = [f"total_registers += 1; total_bits += $bits(u_new.{name});" for name in common]
    sizes += [f"total_outputs += 1; total_bits += $bits(u_new.{name});" for name in outputs]
    (out / "lockstep_sizes.svh").write_text("\n".join(sizes) + "\n")

    with open(out / "registers.txt", "w") as listing:
        for name in common:
            listing.write(f"compared\t{name}\n")
        for name in outputs:
            listing.write(f"output\t{name}\n")
        for name in added:
            listing.write(f"new only\t{name}\n")
        for name in new_only_instances:
            listing.write(f"new instance\t{name}\n")
        for name in missing:
            listing.write(f"missing\t{name}\n")
    print(f"lockstep: {len(old_registers)} registers in the release RTL, {len(new_registers)} in the current RTL, "
          f"{len(common)} in both, {len(outputs)} outputs, list in {out / 'registers.txt'}")
    for name in added:
        print(f"lockstep: new register, not compared: {name}")
    for name in new_only_instances:
        print(f"lockstep: new instance, not compared: {name}")
    for name in changed:
        print(f"lockstep: FAIL {name} has {old_registers[name]} unpacked dimensions in the release, "
              f"{new_registers[name]} now")
    for name in missing:
        print(f"lockstep: FAIL release register {name} is not in the current RTL")
    if missing or changed:
        sys.exit(f"lockstep: FAIL {len(missing)} release registers missing, {len(changed)} changed in shape")


def output_ports(module):
    # the top's outputs, read again from its header
    tokens = [t for t, _ in tokens_of(module.path)]
    start = tokens.index("kpse_gated") if "kpse_gated" in tokens else 0
    outputs = set()
    direction = None
    depth = 0
    for text in tokens[start:]:
        if text == ";" and depth == 0 and direction is not None:
            break
        if text in ("input", "output", "inout"):
            direction = text
        elif text in "([{":
            depth += 1
        elif text in ")]}":
            depth -= 1
        elif direction == "output" and text in module.ports:
            outputs.add(text)
    return outputs


def compare_lines(name, dimensions):
    if dimensions == 0:
        return [f'if (u_new.{name} !== u_old.{name}) differ("{name}", $sformatf("%h", u_old.{name}), '
                f'$sformatf("%h", u_new.{name}));']
    indices = ["i", "j", "k", "l"][:dimensions]
    element = name + "".join(f"[{i}]" for i in indices)
    label = name + "[%0d]" * dimensions
    return [f"foreach (u_new.{name}[{', '.join(indices)}]) if (u_new.{element} !== u_old.{element}) "
            f'differ($sformatf("{label}", {", ".join(indices)}), $sformatf("%h", u_old.{element}), '
            f'$sformatf("%h", u_new.{element}));']


def verdict(arguments):
    log = Path(arguments.log)
    if not log.exists():
        sys.exit(f"lockstep: FAIL no log {log}")
    text = log.read_text(errors="replace")
    summary = re.search(r"^lockstep: compared (\d+) registers and (\d+) outputs, (\d+) bits, in (\d+) cycles", text, re.M)
    result = re.search(r"^LOCKSTEP (PASS|FAIL)$", text, re.M)
    first = re.search(r"^lockstep: first mismatch .*$", text, re.M)
    bench = re.search(r"^BENCH (PASS|FAIL)$", text, re.M)
    for line in re.findall(r"^(?:lockstep: .*|LOCKSTEP .*|BENCH .*|ERROR .*)$", text, re.M):
        print(line)
    if not summary or not result:
        sys.exit(f"lockstep: FAIL the run in {log} ended without its summary")
    registers, outputs, bits, cycles = (int(value) for value in summary.groups())
    if registers == 0 or bits == 0 or cycles == 0:
        sys.exit("lockstep: FAIL nothing was compared")

    if arguments.fault:
        if result.group(1) == "FAIL" and first and f" {FAULT_REGISTER} " in first.group(0):
            print(f"lockstep: the planted fault in {FAULT_REGISTER} was reported, as it must be")
            return
        sys.exit(f"lockstep: FAIL the planted fault in {FAULT_REGISTER} went unreported")

    if not bench or bench.group(1) != "PASS":
        sys.exit("lockstep: FAIL the bench did not pass")
    if result.group(1) != "PASS":
        sys.exit("lockstep: FAIL the current RTL differs from the release")
    print(f"lockstep: PASS {registers} registers and {outputs} outputs ({bits} bits) equal in {cycles} cycles")


def main():
    parser = argparse.ArgumentParser(description="Register-by-register comparison against a release")
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare", help="write both RTL copies and the comparison")
    making.add_argument("--base", default="e3c000c")
    making.add_argument("--mend", action="append", default=[],
                        help="a later commit whose RTL change, other than gating, the release copy takes too")
    making.add_argument("--out", required=True)
    making.add_argument("--fault", action="store_true", help="plant the reset-value fault in the current copy")
    judging = commands.add_parser("verdict", help="read the run's log")
    judging.add_argument("log")
    judging.add_argument("--fault", action="store_true", help="the run had the planted fault, which must be reported")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
