"""Register snapshot"""

from dataclasses import dataclass, replace

RECORDS_PER_CTU = 256
EVAL_BUDGET_FLOOR = 0x0100


@dataclass(frozen=True)
class Registers:
    """Values of a CTU's snapshot, with the reset values as defaults."""

    lambda_: int = 0x0800
    flat_threshold: int = 0x0010
    gain_threshold: int = 0x0004
    dir_threshold: int = 0x0008
    eval_budget: int = 0x06D6

    def __post_init__(self):
        for name in ("lambda_", "flat_threshold", "gain_threshold",
                     "dir_threshold", "eval_budget"):
            value = getattr(self, name)
            if not 0 <= value <= 0xFFFF:
                raise ValueError(f"{name} = {value} is not a 16-bit value")
        if self.eval_budget < EVAL_BUDGET_FLOOR:
            raise ValueError(
                f"eval_budget = {self.eval_budget} is below {EVAL_BUDGET_FLOOR}, "
                "which the register never holds")

    def with_values(self, **values) -> "Registers":
        return replace(self, **values)


RESET = Registers()
