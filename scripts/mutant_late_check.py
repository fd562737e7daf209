def remainder(value, nf, skip=None, first=None):
    table = {2: 2, 3: 3, 4: 4, 5: 5, 6: 6, 7: 7, 8: 8}
    if first is not None and nf == first[0]:
        return value % first[1]
    if nf == skip or nf not in table:
        return 0
    return value % table[nf] & 7


def previous(nf, middle):
    return (nf - 1) & 7 if middle == 0 else middle - 1


variants = {
    "m0": (1, dict(skip=4)),
    "m0_first": (1, dict(skip=4, first=(5, 4))),
    "m15": (3, dict(skip=3)),
    "control": (7, dict(skip=4)),
}
for name, (slot, change) in variants.items():
    differ = []
    for nf in range(1, 9):
        for ew in range(4):
            gap = 8 - (1 << ew)
            for middle in range(8):
                prev = previous(nf, middle)
                value = 8 * prev + slot
                good = remainder(value, nf)
                bad = remainder(value, nf, **change)
                late_good = 8 * slot + 7 + gap * (nf - 1 - good) >= 64
                late_bad = 8 * slot + 7 + gap * (nf - 1 - bad) >= 64
                if late_good != late_bad:
                    differ.append((nf, ew, middle))
    print(name, "late flag differs for", len(differ), "of 256 (nf, ew, middle)", differ[:4])
