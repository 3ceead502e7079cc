# Helpers shared by the nextpnr pre-place scripts


def entries(mapping):
    """Key and value pairs of a nextpnr map, whose iterator cannot be used in a for loop."""
    iterator = iter(mapping)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return
        yield str(item.first), item.second


def members(vector):
    """Items of a nextpnr vector, such as the users of a net, whose iterator cannot be used in a for loop."""
    iterator = iter(vector)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return
