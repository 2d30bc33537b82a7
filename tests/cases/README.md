# Test cases

Every file in this folder is generated and committed so that the testbenches need no Python. Edit the
generators, not these files.

- `model/gen_cases.py` (`make cases`) writes the workload and directed cases from the reference model and its
  workload definition.
- `tests/replay/gen_part0_workload.sh` (`make part0-workload`) writes `part0_workload.hex`: the inputs of
  partition 0 in the system testbench's workload run on the RTL, one word a cycle from the first cycle with
  the partition's ready high, which the partition bench replays in its workload run. Rerun it after a change
  to the RTL, the system testbench or the workload cases.
