import json
import sys

# the testbench as the design's description gives it: top, files (the design's, then extra ones, then the
# bench's, each once) or one line of plusargs for each run
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "top":
    print(bench["top"])
elif sys.argv[2] == "files":
    files = design["files"] + sys.argv[3:] + bench["files"]
    print(" ".join(dict.fromkeys(files)))
else:
    for words in bench.get("plusargs") or [""]:
        print(words)
