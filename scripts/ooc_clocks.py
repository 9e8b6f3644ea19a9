# nextpnr pre-pack script: constrain each clock net listed in OOC_CLOCKS ("net:MHz net:MHz ...")
import os

clocks = os.environ.get("OOC_CLOCKS", "").split()
if not clocks:
    raise RuntimeError("OOC_CLOCKS names no clock")
for item in clocks:
    net, frequency = item.split(":")
    if net not in ctx.nets:  # noqa: F821 (ctx is nextpnr's context)
        raise RuntimeError(f"clock net {net} is not in the design")
    ctx.addClock(net, float(frequency))  # noqa: F821
