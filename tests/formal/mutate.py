import argparse
import pathlib
import re
import sys

# rtl file, text that occurs once, and its replacement
MUTANTS = {
    "top20": ("omm_req_queue.sv",
              "      end\n    end\n  end\n\n  // payload",
              "      end\n    end\n    if (!allocate[8]) begin\n      same_block[8][7] <= 1'b0;\n    end\n  end\n\n  // payload"),
    "top25": ("omm_ret_xbar.sv",
              "field_state[2 * f +: 2] = field_state[2 * f +: 2] | ray_state[s][slot_of(f)];",
              "field_state[2 * f +: 2] = ((f == 239 && s == 2) ? {field_state[2 * f + 1], 1'b0} : field_state[2 * f +: 2]) | ray_state[s][slot_of(f)];"),
    "top99": ("omm_miss_table.sv",
              "      else if (load && pick == 2'(e)) begin\n        sent[e] <= 1'b1;\n      end\n",
              "      else if (load && pick == 2'(e)) begin\n        sent[e] <= 1'b1;\n      end\n"
              "      if (e == 2 && !reset && write_valid && write_entry == 2'(e) && allocate && free_entry == 2'(e)) begin\n"
              "        block[e] <= miss_block;\n      end\n"),
    "slice95": ("omm_req_queue.sv",
                "blocked[k] = |(ready & older_full[k] & conflict_full[k]);",
                "blocked[k] = (k == 10) ? 1'b1 : |(ready & older_full[k] & conflict_full[k]);"),
    "slice96": ("omm_miss_table.sv",
                "    else if (take) begin\n      fill_req_valid <= 1'b0;\n    end\n",
                "    else if (take) begin\n      fill_req_valid <= 1'b0;\n    end\n"
                "    if ((reset || !link_up) && load) begin\n      fill_req_block <= block[pick];\n    end\n"),
    "slice105": ("omm_req_queue.sv",
                 "follows[k] = |(leader & same_full[k]);",
                 "follows[k] = (k == 6) ? 1'b0 : |(leader & same_full[k]);"),
    "slice108": ("omm_slice.sv",
                 "busy <= walk_active | walk_start_q | in_valid | queue_busy | miss_busy;",
                 "busy <= walk_active | in_valid | queue_busy | miss_busy;"),
}

parser = argparse.ArgumentParser()
parser.add_argument("rtl")
parser.add_argument("out")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("--rename", action="store_true")
args = parser.parse_args()

name, found, replacement = MUTANTS[args.mutant]
text = (pathlib.Path(args.rtl) / name).read_text()
if text.count(found) != 1:
    sys.exit(f"{args.mutant}: the text to mutate is not found exactly once in {name}")
text = text.replace(found, replacement)

# a renamed copy can stand beside the original in one proof
if args.rename:
    module = name[:-3]
    text = re.sub(rf"\bmodule {module}\b", f"module {module}_mutant", text, count=1)
    name = f"{module}_mutant.sv"

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / name).write_text(text)
print(out / name)
