"""Candidates and legal splits"""

from dataclasses import dataclass

NONE, QT, BT_H, BT_V, TT_H, TT_V = range(6)
SPLITS = (QT, BT_H, BT_V, TT_H, TT_V)
SPLIT_NAMES = {NONE: "NONE", QT: "QT", BT_H: "BT_H", BT_V: "BT_V",
               TT_H: "TT_H", TT_V: "TT_V"}

MAX_MT_DEPTH = 3

# Right shift of the parent's area that gives each child's, in child order
CHILD_SHIFTS = {
    QT: (2, 2, 2, 2),
    BT_H: (1, 1),
    BT_V: (1, 1),
    TT_H: (2, 1, 2),
    TT_V: (2, 1, 2),
}


@dataclass(frozen=True)
class Candidate:
    """A CU in units of 8 samples, with the attributes that legality needs.

    middle_of is TT_H or TT_V for the middle child of that ternary split and
    NONE for every other candidate.
    """

    x: int
    y: int
    w: int
    h: int
    depth: int = 0
    mt_depth: int = 0
    middle_of: int = NONE

    @property
    def area(self) -> int:
        return self.w * self.h

    @property
    def geometry(self) -> tuple[int, int, int, int]:
        return self.x, self.y, self.w, self.h

    def __str__(self) -> str:
        return f"{8 * self.w}x{8 * self.h}@({self.x},{self.y})d{self.depth}"


def ctu_root() -> Candidate:
    return Candidate(0, 0, 16, 16)


def children(c: Candidate, code: int) -> list[Candidate]:
    """Return the children of a split in child order."""
    x, y, w, h = c.geometry
    if code == QT:
        shapes = [(x, y, w // 2, h // 2), (x + w // 2, y, w // 2, h // 2),
                  (x, y + h // 2, w // 2, h // 2),
                  (x + w // 2, y + h // 2, w // 2, h // 2)]
    elif code == BT_H:
        shapes = [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
    elif code == BT_V:
        shapes = [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
    elif code == TT_H:
        shapes = [(x, y, w, h // 4), (x, y + h // 4, w, h // 2),
                  (x, y + 3 * h // 4, w, h // 4)]
    elif code == TT_V:
        shapes = [(x, y, w // 4, h), (x + w // 4, y, w // 2, h),
                  (x + 3 * w // 4, y, w // 4, h)]
    else:
        raise ValueError(f"split code {code} has no children")

    if any(shape[2] < 1 or shape[3] < 1 for shape in shapes):
        raise ValueError(f"{SPLIT_NAMES[code]} of {c} gives a CU below 8x8")

    mt_depth = 0 if code == QT else c.mt_depth + 1
    result = []
    for index, (cx, cy, cw, ch) in enumerate(shapes):
        middle = code if code in (TT_H, TT_V) and index == 1 else NONE
        result.append(Candidate(cx, cy, cw, ch, c.depth + 1, mt_depth, middle))
    return result


def is_legal(c: Candidate, code: int) -> bool:
    width, height = 8 * c.w, 8 * c.h
    below_max_mtt = c.mt_depth < MAX_MT_DEPTH

    if code == QT:
        return width == height >= 16 and c.mt_depth == 0
    if code == BT_H:
        return (height >= 16 and below_max_mtt
                and not (width == 128 and height <= 64)
                and c.middle_of != TT_H)
    if code == BT_V:
        return (width >= 16 and below_max_mtt
                and not (height == 128 and width <= 64)
                and c.middle_of != TT_V)
    if code == TT_H:
        return height >= 32 and width <= 64 and height <= 64 and below_max_mtt
    if code == TT_V:
        return width >= 32 and width <= 64 and height <= 64 and below_max_mtt
    raise ValueError(f"unknown split code {code}")


def legal_splits(c: Candidate) -> list[int]:
    return [code for code in SPLITS if is_legal(c, code)]


# Picture edge

def is_forced(c: Candidate, valid_w: int, valid_h: int) -> bool:
    return c.x + c.w > valid_w or c.y + c.h > valid_h


def forced_split(c: Candidate, valid_w: int, valid_h: int) -> int:
    if is_legal(c, QT):
        return QT
    if c.y + c.h > valid_h:
        return BT_H
    return BT_V


def is_present(c: Candidate, valid_w: int, valid_h: int) -> bool:
    return c.x < valid_w and c.y < valid_h


def present_children(c: Candidate, valid_w: int, valid_h: int) -> list[tuple[int, Candidate]]:
    """Return (child order, child) for the forced split's children inside the valid area."""
    code = forced_split(c, valid_w, valid_h)
    return [(index, child) for index, child in enumerate(children(c, code))
            if is_present(child, valid_w, valid_h)]
