class RunWriter:
    """Stimulus file with one line per clock, equal neighbours merged into a repeat count."""

    def __init__(self, path):
        self.file = open(path, "w")
        self.last = None
        self.count = 0

    def put(self, *values, repeat=1):
        if values == self.last:
            self.count += repeat
            return
        self._flush()
        self.last = values
        self.count = repeat

    def _flush(self):
        if self.last is not None and self.count:
            self.file.write(f"{self.count} " + " ".join(f"{v:x}" for v in self.last) + "\n")

    def close(self):
        self._flush()
        self.file.close()


class LineWriter:
    """Expected file, one line per checked event."""

    def __init__(self, path):
        self.file = open(path, "w")
        self.lines = 0

    def put(self, *fields):
        self.file.write(" ".join(str(f) for f in fields) + "\n")
        self.lines += 1

    def close(self):
        self.file.close()


def pack(words, width):
    """Words into one integer, word 0 in the low bits."""
    value = 0
    for i, word in enumerate(words):
        value |= (int(word) & ((1 << width) - 1)) << (i * width)
    return value
