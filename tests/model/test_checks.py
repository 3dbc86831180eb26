import pytest

from kpse.stats import block_stats

from checks import expect, flat_image


def test_expect_passes_on_the_right_value():
    expect("SUM of a flat block", block_stats(flat_image(100), 0, 0).sum, 6400)


def test_expect_raises_on_a_deliberately_wrong_value():
    with pytest.raises(AssertionError, match="got 6400, expected 6401"):
        expect("SUM of a flat block", block_stats(flat_image(100), 0, 0).sum, 6401)
