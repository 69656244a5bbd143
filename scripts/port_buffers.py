"""Port buffers beside their pins"""

import collections
import fnmatch

PASSIVE_CELLS = ("sg13g2_antennanp", "sg13g2_fill*", "sg13g2_decap*")


def check(design, sizes, environ):
    """Every loaded signal port has one buffer, no further from its pin than the reach."""
    reach = float(environ["PORT_BUFFER_REACH"])
    clock = environ["CLOCK_PORT"]
    found = []
    missing = []
    unloaded = []
    for name, pin in sorted(design.pins.items()):
        if pin.use != "SIGNAL" or name == clock:
            continue
        cells = [owner for owner, _ in design.nets.get(pin.net, []) if owner != "PIN"
                 and not any(fnmatch.fnmatch(design.components[owner].master, pattern) for pattern in PASSIVE_CELLS)]
        if not cells:
            unloaded.append(name)
            continue
        master = design.components[cells[0]].master
        if len(cells) != 1 or not fnmatch.fnmatch(master, "sg13g2_buf_*"):
            missing.append(f"{name} ({', '.join(design.components[cell].master for cell in cells[:3])})")
            continue

        # Measure from the pin to the buffer's centre
        component = design.components[cells[0]]
        width, height = sizes[master][:2]
        distance = abs(component.x + width / 2 - pin.x) + abs(component.y + height / 2 - pin.y)
        found.append((distance, name, master))

    results = []
    counts = collections.Counter(master for _, _, master in found)
    results.append((found and not missing,
                    f"port buffers: {len(found)} ports with a buffer of their own "
                    f"({', '.join(f'{master} {count}' for master, count in sorted(counts.items()))}), "
                    f"{len(missing)} without" + (f", such as {missing[0]}" if missing else "")
                    + (f", {len(unloaded)} unloaded ({', '.join(unloaded[:6])})" if unloaded else "")))
    if found:
        farthest = max(found)
        beyond = [name for distance, name, _ in found if distance > reach]
        results.append((not beyond, f"port buffer reach: farthest {farthest[0]:.2f} um from its pin ({farthest[1]}, "
                        f"{farthest[2]}), at most {reach:.2f} um"
                        + (f", {len(beyond)} beyond, such as {beyond[0]}" if beyond else "")))
    return results
