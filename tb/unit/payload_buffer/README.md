# Payload buffer testbench

The testbench writes every line of the four regions through the four parser ports, in line order and again with the ports walking the same bank in step, and then reads them back from all requesters. A reference model of both arbiters predicts every grant in every cycle, and each granted read must return its line exactly `RD_LATENCY` cycles later with the parity flag clear. `run.sh` builds with Verilator for 9 and 11 requesters into `build/verify/tb_payload_buffer` and exits non-zero on any failure.

| Check | Covers |
| --- | --- |
| write grant | one line per cycle, rotating among the parsers that ask |
| read grant | bank mapping of every requester, fixed priority of requester 0, rotation of the clusters per bank, one grant per bank |
| read data, read latency | every line of every region, all requesters, hot banks with conflict stalls |
| rotation | eight or ten clusters held on one bank take turns in order |
| parity flag | a flipped bit in one EBR word raises the flag with that read only |
| grant, stall and cycle counters | exact totals |

The timing shell `payload_buffer_shell.sv` registers every port, so that the out-of-context run also times the arbiter from request to grant.

## Planted faults

| Run | Bad input | Check that fails |
| --- | --- | --- |
| `+fault=1` | model uses a wrong bank mapping | read grant |
| `+fault=2` | model grants every asking parser | write grant |
| `+fault=3` | model drops the priority of requester 0 | read grant |
| `+fault=4` | model expects one cycle more latency | read latency |
| `+fault=5` | one expected data bit flipped | read data |
| `+fault=6` | rotation order reversed | rotation |
| `+fault=7` | parity flag expected clear on the corrupted line | parity flag |
| `+fault=8` | one stall more expected | stall counter |
| `+fault=9` | one cycle more expected | cycle counter |
