import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1]).read_text()
out_root = pathlib.Path(sys.argv[2])

items = {
    2: "      4'd2: result = 3'(value % 7'd2);\n",
    3: "      4'd3: result = 3'(value % 7'd3);\n",
    4: "      4'd4: result = 3'(value % 7'd4);\n",
    5: "      4'd5: result = 3'(value % 7'd5);\n",
    6: "      4'd6: result = 3'(value % 7'd6);\n",
    7: "      4'd7: result = 3'(value % 7'd7);\n",
    8: "      4'd8: result = 3'(value % 7'd8);\n",
}
for line in items.values():
    assert line in source, line


def remainder_text(case_lines):
    return (
        "  function automatic logic [2:0] remainder_mutant(input logic [6:0] value, input logic [3:0] nf);\n"
        "    logic [2:0] result;\n"
        "    case (nf)\n"
        + "".join(case_lines)
        + "      default: result = 3'd0;\n"
        "    endcase\n"
        "    return result;\n"
        "  endfunction\n\n"
    )


def case_lines(drop=None, after_five=None, replace_four=None):
    lines = []
    for count, line in items.items():
        if count == drop:
            continue
        if count == 4 and replace_four is not None:
            lines.append(replace_four)
            continue
        lines.append(line)
        if count == 5 and after_five is not None:
            lines.append(after_five)
    return lines


label_five = "      4'd5: result = 3'(value % 7'd4);\n"
mutants = {
    # label 4'd4 read as 4'd5, with the true 4'd5 item winning for nf = 5 as in the mutated netlist
    "m0": (1, case_lines(drop=4, after_five=label_five)),
    # same label change with first-match case order, so nf = 5 takes value % 4
    "m0_first": (1, case_lines(replace_four=label_five)),
    # match of 4'd3 stuck at 0
    "m15": (3, case_lines(drop=3)),
    # control: match of 4'd4 stuck at 0 for slot 7, which changes late[7]
    "control": (7, case_lines(drop=4)),
}

anchor = "  // one-hot code of the field count and width"
call = "  assign next_form = form_state(step_fields, step_ew, residue_step(step_fields, step_residue, 1'b1));\n"
assert source.count(anchor) == 1 and source.count(call) == 1

match = re.search(r"  function automatic form_t form_state\(.*?endfunction\n", source, re.S)
form_text = match.group(0)
field_line = "      field = field_of(nf, previous, 3'(slot));\n"
assert form_text.count(field_line) == 1

for name, (slot, lines) in mutants.items():
    next_text = form_text.replace("form_state(", "form_state_next(").replace(
        field_line,
        f"      field = (slot == {slot}) ? remainder_mutant({{1'b0, previous, 3'(slot)}}, nf)\n"
        "                            : field_of(nf, previous, 3'(slot));\n")
    text = source.replace(anchor, remainder_text(lines) + anchor)
    text = text.replace(form_text, form_text + "\n" + next_text)
    text = text.replace(call, call.replace("form_state(", "form_state_next("))
    folder = out_root / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "vlsu_xpose.sv").write_text(text)
    print(name, "slot", slot)
