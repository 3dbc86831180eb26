from kpse.budget import Grant, child_need, fund, share_forced, share_grant, split_minimum, split_need
from kpse.candidates import BT_H, BT_V, CHILD_SHIFTS, QT, TT_H, Candidate, children, ctu_root

from checks import expect


def cu(width: int, height: int) -> Candidate:
    return Candidate(0, 0, width // 8, height // 8)


def test_child_needs():
    table = {
        (8, 8): (1, 1),
        (16, 8): (2, 2),
        (32, 8): (4, 4),
        (16, 16): (8, 5),
        (32, 16): (16, 10),
        (64, 16): (32, 20),
        (32, 32): (48, 21),
        (64, 32): (96, 42),
        (64, 64): (256, 85),
        (128, 64): (512, 170),
    }
    for (width, height), need in table.items():
        expect(f"need of {width}x{height}", child_need(cu(width, height)), need)


def test_split_minimum_and_need():
    root = ctu_root()
    expect("QT minimum of the CTU", split_minimum(children(root, QT)), (256, 4))
    expect("QT need of the CTU", split_need(children(root, QT)), (1024, 340))
    expect("BT_H minimum of the CTU", split_minimum(children(root, BT_H)), (256, 2))
    expect("BT_H need of the CTU", split_need(children(root, BT_H)), (1024, 340))

    quadrant = cu(64, 64)
    expect("TT_H minimum of 64x64", split_minimum(children(quadrant, TT_H)), (64, 3))
    expect("TT_H need of 64x64", split_need(children(quadrant, TT_H)), (160, 82))


def ranked(parent: Candidate, *codes: int):
    return [(code, children(parent, code)) for code in codes]


def test_fund_the_ctu_root():
    # 1,750 blocks less the root's 256, and 256 records less its own
    grants, blocks, records = fund(1494, 255, ranked(ctu_root(), QT, BT_H, BT_V))
    expect("grants", grants, [Grant(QT, 1024, 255)])
    expect("left for the carry", (blocks, records), (470, 0))


def test_fund_skips_a_split_whose_minimum_does_not_fit():
    parent = cu(32, 32)

    # QT needs 4 records and is skipped; BT_V needs 2 and takes what is left
    grants, blocks, records = fund(30, 3, ranked(parent, QT, BT_V))
    expect("grants", grants, [Grant(BT_V, 30, 3)])
    expect("left", (blocks, records), (0, 0))

    # TT_H takes its need in blocks and all records, so BT_V is skipped
    grants, blocks, records = fund(40, 5, ranked(parent, TT_H, BT_V))
    expect("grants", grants, [Grant(TT_H, 24, 5)])
    expect("left", (blocks, records), (16, 0))


def test_fund_in_rank_order_up_to_need():
    parent = cu(64, 64)
    grants, blocks, records = fund(600, 200, ranked(parent, TT_H, QT, BT_H))
    expect("grants", grants,
           [Grant(TT_H, 160, 82), Grant(QT, 192, 84), Grant(BT_H, 192, 34)])
    expect("left", (blocks, records), (56, 0))


def test_share_a_qt_grant():
    kids = children(ctu_root(), QT)
    shares = share_grant(Grant(QT, 1024, 255), kids, CHILD_SHIFTS[QT])
    expect("QT shares", shares, [(256, 66), (256, 63), (256, 63), (256, 63)])


def test_share_a_tt_grant_with_rounding():
    kids = children(cu(64, 64), TT_H)

    # Blocks: rest 99, so 24, 49 and 24 with 2 left to the first child
    shares = share_grant(Grant(TT_H, 163, 82), kids, CHILD_SHIFTS[TT_H])
    expect("TT_H shares", shares, [(16 + 24 + 2, 1 + 19 + 2), (32 + 49, 1 + 39), (16 + 24, 1 + 19)])
    expect("blocks kept", sum(share[0] for share in shares), 163)
    expect("records kept", sum(share[1] for share in shares), 82)


def test_share_a_minimum_grant():
    kids = children(cu(32, 16), BT_V)
    shares = share_grant(Grant(BT_V, 8, 2), kids, CHILD_SHIFTS[BT_V])
    expect("each child its area and one record", shares, [(4, 1), (4, 1)])


def test_forced_shares():
    expect("four children", share_forced(1750, 255, 4),
           [(439, 66), (437, 63), (437, 63), (437, 63)])
    expect("two children", share_forced(1001, 7, 2), [(501, 4), (500, 3)])
    expect("one child", share_forced(77, 5, 1), [(77, 5)])
