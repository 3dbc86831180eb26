from kpse.candidates import (BT_H, BT_V, NONE, QT, TT_H, TT_V, Candidate, children,
                             ctu_root, is_legal, legal_splits)

from checks import expect


def cu(width: int, height: int, mt_depth: int = 0, middle_of: int = NONE) -> Candidate:
    """A candidate of width x height samples at the CTU origin."""
    return Candidate(0, 0, width // 8, height // 8, 0, mt_depth, middle_of)


def test_ctu_takes_qt_bt_h_and_bt_v():
    expect("splits of the CTU", legal_splits(ctu_root()), [QT, BT_H, BT_V])


def test_qt_needs_a_square_of_16_at_multi_type_depth_0():
    expect("QT 16x16", is_legal(cu(16, 16), QT), True)
    expect("QT 8x8", is_legal(cu(8, 8), QT), False)
    expect("QT 32x16", is_legal(cu(32, 16), QT), False)
    expect("QT 32x32 at multi-type depth 1", is_legal(cu(32, 32, 1), QT), False)


def test_bt_h_rules():
    expect("BT_H 8x16", is_legal(cu(8, 16), BT_H), True)
    expect("BT_H 16x8", is_legal(cu(16, 8), BT_H), False)
    expect("BT_H at multi-type depth 2", is_legal(cu(32, 32, 2), BT_H), True)
    expect("BT_H at multi-type depth 3", is_legal(cu(32, 32, 3), BT_H), False)
    expect("BT_H 128x64", is_legal(cu(128, 64, 1), BT_H), False)
    expect("BT_H 128x128", is_legal(cu(128, 128), BT_H), True)
    expect("BT_H 64x128", is_legal(cu(64, 128, 1), BT_H), True)
    expect("BT_H of a TT_H middle child", is_legal(cu(32, 32, 1, TT_H), BT_H), False)
    expect("BT_H of a TT_V middle child", is_legal(cu(32, 32, 1, TT_V), BT_H), True)


def test_bt_v_rules():
    expect("BT_V 16x8", is_legal(cu(16, 8), BT_V), True)
    expect("BT_V 8x16", is_legal(cu(8, 16), BT_V), False)
    expect("BT_V at multi-type depth 3", is_legal(cu(32, 32, 3), BT_V), False)
    expect("BT_V 64x128", is_legal(cu(64, 128, 1), BT_V), False)
    expect("BT_V 128x64", is_legal(cu(128, 64, 1), BT_V), True)
    expect("BT_V of a TT_V middle child", is_legal(cu(32, 32, 1, TT_V), BT_V), False)
    expect("BT_V of a TT_H middle child", is_legal(cu(32, 32, 1, TT_H), BT_V), True)


def test_tt_h_rules():
    expect("TT_H 32x32", is_legal(cu(32, 32), TT_H), True)
    expect("TT_H 8x32", is_legal(cu(8, 32), TT_H), True)
    expect("TT_H 32x16", is_legal(cu(32, 16), TT_H), False)
    expect("TT_H 128x64", is_legal(cu(128, 64, 1), TT_H), False)
    expect("TT_H 64x128", is_legal(cu(64, 128, 1), TT_H), False)
    expect("TT_H 64x64", is_legal(cu(64, 64), TT_H), True)
    expect("TT_H at multi-type depth 3", is_legal(cu(32, 32, 3), TT_H), False)


def test_tt_v_rules():
    expect("TT_V 32x32", is_legal(cu(32, 32), TT_V), True)
    expect("TT_V 32x8", is_legal(cu(32, 8), TT_V), True)
    expect("TT_V 16x32", is_legal(cu(16, 32), TT_V), False)
    expect("TT_V 64x128", is_legal(cu(64, 128, 1), TT_V), False)
    expect("TT_V 128x64", is_legal(cu(128, 64, 1), TT_V), False)
    expect("TT_V at multi-type depth 2", is_legal(cu(64, 64, 2), TT_V), True)
    expect("TT_V at multi-type depth 3", is_legal(cu(64, 64, 3), TT_V), False)


def test_children_geometry_and_attributes():
    parent = Candidate(8, 0, 8, 8, depth=1)

    expect("QT children", [kid.geometry for kid in children(parent, QT)],
           [(8, 0, 4, 4), (12, 0, 4, 4), (8, 4, 4, 4), (12, 4, 4, 4)])
    expect("BT_H children", [kid.geometry for kid in children(parent, BT_H)],
           [(8, 0, 8, 4), (8, 4, 8, 4)])
    expect("BT_V children", [kid.geometry for kid in children(parent, BT_V)],
           [(8, 0, 4, 8), (12, 0, 4, 8)])
    expect("TT_H children", [kid.geometry for kid in children(parent, TT_H)],
           [(8, 0, 8, 2), (8, 2, 8, 4), (8, 6, 8, 2)])
    expect("TT_V children", [kid.geometry for kid in children(parent, TT_V)],
           [(8, 0, 2, 8), (10, 0, 4, 8), (14, 0, 2, 8)])

    expect("depth of a child", {kid.depth for kid in children(parent, BT_V)}, {2})
    expect("multi-type depth of a QT child", children(parent, QT)[0].mt_depth, 0)
    expect("multi-type depth of a TT child", children(parent, TT_H)[0].mt_depth, 1)
    expect("middle flags of TT_H", [kid.middle_of for kid in children(parent, TT_H)],
           [NONE, TT_H, NONE])
    expect("middle flags of TT_V", [kid.middle_of for kid in children(parent, TT_V)],
           [NONE, TT_V, NONE])

    # The flag belongs to the middle child alone, not to its children
    middle = children(parent, TT_H)[1]
    expect("BT_H of the middle child", is_legal(middle, BT_H), False)
    grandchildren = children(middle, BT_V)
    expect("middle flag of a grandchild", grandchildren[0].middle_of, NONE)
    expect("multi-type depth of a grandchild", grandchildren[0].mt_depth, 2)


def test_every_reachable_candidate_is_codable():
    seen = set()
    stack = [ctu_root()]
    while stack:
        c = stack.pop()
        if c in seen:
            continue
        seen.add(c)
        for code in legal_splits(c):
            stack.extend(children(c, code))

    expect("smallest width", min(c.w for c in seen), 1)
    expect("smallest height", min(c.h for c in seen), 1)
    expect("deepest multi-type depth", max(c.mt_depth for c in seen), 3)
    expect("deepest depth fits the DEPTH field", max(c.depth for c in seen) <= 7, True)
    ternary_parents = {(8 * c.w, 8 * c.h) for c in seen
                       if is_legal(c, TT_H) or is_legal(c, TT_V)}
    expect("ternary parents within 64x64",
           all(w <= 64 and h <= 64 for w, h in ternary_parents), True)
    expect("no 128x64 takes BT_H",
           any(c.w == 16 and c.h == 8 and is_legal(c, BT_H) for c in seen), False)
