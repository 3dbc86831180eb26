import pathlib
import re
import subprocess
import sys

from kpse import (RESET, ZeroResidualEngine, decode_request_word, decode_tree_word,
                  engine_price, image_from_beats, run_ctu, valid_size)

from checks import expect

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
NAMES = ("ctu_textured", "ctu_partial", "ctu_flat")
SUFFIXES = ("image", "cfg", "req", "tree")


def lines(name: str, suffix: str) -> list[str]:
    return (CASES / f"{name}.{suffix}.hex").read_text().splitlines()


def test_vectors_regenerate_identically(tmp_path):
    run = subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"),
                          "--out", str(tmp_path)], capture_output=True, text=True)
    expect("generator exit code", run.returncode, 0)
    for name in NAMES:
        for suffix in SUFFIXES:
            file = f"{name}.{suffix}.hex"
            expect(f"{file} regenerated", (tmp_path / file).read_bytes(), (CASES / file).read_bytes())


def test_vector_formats():
    for name in NAMES:
        image = lines(name, "image")
        expect(f"{name} image lines", len(image), 2048)
        expect(f"{name} image digits", all(re.fullmatch("[0-9a-f]{20}", line) for line in image), True)

        cfg = lines(name, "cfg")
        expect(f"{name} cfg", len(cfg) == 1 and bool(re.fullmatch("[0-9a-f]{2}", cfg[0])), True)

        requests = lines(name, "req")
        expect(f"{name} request end", requests[-1], "FFFFFFFF")
        for line in requests[:-1]:
            expect(f"{name} request {line}", bool(re.fullmatch("[0-9a-f]{8}", line)), True)
            expect(f"{name} request {line} CTU field", decode_request_word(int(line, 16))["ctu"], 0)

        tree = lines(name, "tree")
        expect(f"{name} tree end", tree[-1], "F" * 16)
        for line in tree[:-1]:
            expect(f"{name} tree {line}", bool(re.fullmatch("[0-9a-f]{16}", line)), True)
            fields = decode_tree_word(int(line, 16))
            expect(f"{name} tree {line} CTU and error", (fields["ctu"], fields["error"]), (0, 0))


def test_vectors_match_the_model_from_their_own_files():
    price = engine_price(ZeroResidualEngine(), RESET)
    for name in NAMES:
        image = image_from_beats([int(line, 16) for line in lines(name, "image")])
        tuser = int(lines(name, "cfg")[0], 16)
        result = run_ctu(image, tuser, RESET, price)
        expect(f"{name} requests", [f"{word:08x}" for word in result.requests], lines(name, "req")[:-1])
        expect(f"{name} tree", [f"{word:016x}" for word in result.beats], lines(name, "tree")[:-1])
        expect(f"{name} abandonment", result.search.abandoned, {})


def test_flat_case_prices_only_the_root():
    expect("requests", lines("ctu_flat", "req"), ["00002400", "FFFFFFFF"])
    expect("tree beats", len(lines("ctu_flat", "tree")), 2)


def test_partial_case_stays_inside_96_rows_and_80_columns():
    expect("src_tuser", lines("ctu_partial", "cfg"), ["b9"])
    valid_w, valid_h = valid_size(0xB9)
    for line in lines("ctu_partial", "req")[:-1]:
        fields = decode_request_word(int(line, 16))
        right = fields["x"] + (1 << fields["log_w"])
        bottom = fields["y"] + (1 << fields["log_h"])
        expect(f"request {line} inside", (right <= valid_w, bottom <= valid_h), (True, True))


def test_textured_case_binds_the_budget():
    price = engine_price(ZeroResidualEngine(), RESET)
    image = image_from_beats([int(line, 16) for line in lines("ctu_textured", "image")])
    result = run_ctu(image, 0xFF, RESET, price)
    pops = result.search.pops
    unfunded = sum(len(pop.evaluation.ranked) - len(pop.grants) for pop in pops if pop.evaluation)
    expect("surviving splits left unfunded", unfunded > 50, True)
    expect("records nearly all used", len(pops) > 200, True)
    expect("every split type in the tree", {node.split for node in result.tree}, {0, 1, 2, 3, 4, 5})
