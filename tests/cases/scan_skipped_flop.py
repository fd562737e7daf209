import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402

# A copy of a netlist in which the flop after the middle of one chain takes its scan input from the net
# that feeds the middle flop. The chain then forks there and runs one flop short.
source, index, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
netlist = scan_shift.Netlist(source, "vlsu")
chain = scan_shift.Chain(index)
reason = scan_shift.Tracer(netlist, {}).follow(chain, {})
if reason or len(chain.flops) < 3:
    sys.exit(f"chain {index} of {source} cannot take the fault: {reason or 'it is too short'}")

middle = netlist.instances[chain.flops[len(chain.flops) // 2]]
following = netlist.instances[chain.flops[len(chain.flops) // 2 + 1]]
statement = netlist.text[following.start:following.end]
pattern = r"\.SI\s*\(\s*" + re.escape(following.raw["SI"]) + r"\s*\)"
statement, count = re.subn(pattern, lambda match: f".SI({middle.raw['SI']} )", statement)
if count != 1:
    sys.exit(f"the scan input of {following.name} was not found once in {source}")

Path(target).write_text(netlist.text[:following.start] + statement + netlist.text[following.end:])
print(f"chain {index}: {following.name} now skips {middle.name}")
