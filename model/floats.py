"""Float sums in a fixed order, so that the generated vectors do not depend on the Python version."""


def ordered_sum(values):
    """Adds the values from left to right, as sum() did up to Python 3.11.

    From Python 3.12 on, sum() adds floats with a compensated sum, which moves the last bits of some template and
    shower sums and with them a few generated vectors. The committed vectors were written with the plain order.
    """
    total = 0
    for value in values:
        total = total + value
    return total
