def quantile(values, q):
    """The value at rank q of the sorted values (0 the least, 1 the largest), no interpolation."""
    values = sorted(values)
    return values[min(len(values) - 1, int(q * len(values)))]
