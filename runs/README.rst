.. ======================================================================
.. README.rst
.. Table of layout and sign-off runs
.. ======================================================================

==============
Otley-RSR runs
==============

runs/signoff.csv holds the main figures of the last whole sign-off run of
each level, as written by the sign-off command with --record; its record
check compares later runs with them.

Each run that decided something is listed below with the stage it reached.
Slacks are at the slow corner with the long-life derates, hold at the fast
corner. Overflow is the global router's total, DRC the router's count. A dash
marks a figure that the stage does not give. Each run has a record in this
folder that gives its cause, fix and report lines.

+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| run | commit     | level          | stage     | WNS (ps) | TNS (ns)  | hold   | overflow | DRC | area (um2)  |
+=====+============+================+===========+==========+===========+========+==========+=====+=============+
| R01 | c94b08a    | ``rsr_channel``| placement | -2,268.6 | -2,170    | --     | 0        | --  | 42,770 die  |
|     | (before)   |                |           |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R01 | a728392    | ``otley_rsr``  | placement | -1,977.7 | -3,276    | --     | 23,458   | --  | 491,460 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R02 | 9c84bef    | ``rsr_channel``| placement | -102.2   | -52.2     | --     | 0        | --  | 38,600 die  |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R02 | 9c84bef    | ``otley_rsr``  | placement | -226.7   | -280.9    | --     | 175      | --  | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R03 | 9c84bef    | ``rsr_channel``| synthesis | --       | --        | --     | --       | --  | --          |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R04 | a0a2e01    | ``rsr_channel``| placement | -61.8    | -1.74     | --     | 0        | --  | 38,600 die  |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R05 | c403d90    | ``otley_rsr``  | placement | -198.1   | -104.6    | --     | 0        | --  | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R06 | 93c7b63    | ``rsr_channel``| placement | +10.0    | 0         | --     | 0        | --  | 38,600 die  |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R07 | 2f78523    | ``rsr_channel``| placement | -113.1   | -1.64     | --     | 0        | --  | 38,388 die  |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R07 | 2f78523    | ``otley_rsr``  | placement | -66.8    | -0.60     | --     | 0        | --  | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R08 | 971c52a    | ``rsr_channel``| placement | -53.6    | -1.58     | --     | 0        | --  | 38,388 die  |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R08 | 971c52a    | ``otley_rsr``  | placement | -114.4   | -2.87     | --     | 0        | --  | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R09 | 3963006    | ``rsr_channel``| placement | +3.0     | 0         | --     | 0        | --  | 38,388 die  |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R09 | 3963006    | ``otley_rsr``  | placement | -59.5    | -0.57     | --     | 0        | --  | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R10 | b8795b1    | ``otley_rsr``  | placement | -21.4    | -0.04     | --     | 0        | --  | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R11 | 603c769,   | ``rsr_channel``| finished  | -252.1   | -145.9    | -1.9   | 14       | 4   | 38,388 die  |
|     | stages of  |                | and GDS   |          |           |        |          |     |             |
|     | e45f0c0    |                |           |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R12 | 2cb2ee9,   | ``otley_rsr``  | finished  | -368.3   | -331.4    | -3.0   | 0        | 0   | 420,079 die |
|     | stages of  |                |           |          |           |        |          |     |             |
|     | d86ea97    |                |           |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R13 | 4465788    | ``rsr_channel``| finished  | -210.7   | -75.3     | +4.4   | 1        | 4   | 38,388 die  |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R14 | 38aa6e7    | ``rsr_channel``| placement | -22.7    | -0.35     | --     | 0        | --  | 38,388 die  |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R15 | 58151c2    | ``otley_rsr``  | finished  | -275.3   | -284.5    | +4.7   | 4        | 0   | 420,079 die |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R16 | 58151c2    | ``rsr_channel``| whole     | -216.2   | -73.6     | +4.6   | --       | --  | 38,388 die  |
|     | (R13)      |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R16 | 342c853    | ``otley_rsr``  | sign-off  | -258.2   | --        | +6.0   | --       | --  | 420,079 die |
|     | (R15)      |                | without   |          |           |        |          |     |             |
|     |            |                | DRC       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R17 | 386814b    | ``otley_rsr``  | finished  | -240.3   | -342.2    | +9.7   | 0        | 0   | 420,079 die |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R18 | dacecaf    | ``rsr_channel``| finished  | -118.9   | -66.6     | -1.6   | 3        | 0   | 38,388 die  |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R19 | e7d9b9c    | ``rsr_channel``| finished  | -64.6    | -18.8     | -0.3   | 0        | 0   | 38,645 die  |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R19 | e7d9b9c    | ``rsr_channel``| whole     | -68.8    | --        | -2.0   | --       | --  | 38,645 die  |
|     |            |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R19 | e7d9b9c    | ``otley_rsr``  | finished  | -285.6   | -220.6    | +1.6   | 1        | 0   | 420,079 die |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R20 | cb53419    | ``rsr_channel``| finished  | -61.3    | -15.6     | -0.3   | 0        | 0   | 38,645 die  |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R20 | cb53419    | ``otley_rsr``  | finished  | -314.7   | -362.3    | -0.6   | 5        | 0   | 420,079 die |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R20 | cb53419    | ``rsr_channel``| whole     | -58.8    | --        | -1.7   | --       | --  | 38,645 die  |
|     |            |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R21 | 15dc662    | ``otley_rsr``  | finished  | -227.0   | -337.4    | -0.1   | 14       | 0   | 420,079 die |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R22 | 8fc574c    | ``rsr_channel``| whole     | -58.8    | --        | -1.7   | --       | --  | 38,645 die  |
|     | (rebuilt)  |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R22 | 8fc574c    | ``otley_rsr``  | whole     | -234.5   | --        | +5.2   | --       | --  | 420,079 die |
|     | (rebuilt)  |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R23 | 665c550    | ``rsr_channel``| synthesis | -5.1     | --        | --     | --       | --  | 21,910      |
|     |            |                | estimate  |          |           |        |          |     | cell area   |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R24 | c741ff7    | ``otley_rsr``  | finished  | -289.0   | -278.5    | +1.7   | 2        | 0   | 420,079 die |
|     |            |                | and GDS   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R24 | c741ff7,   | ``rsr_channel``| ECO       | -54.7    | -13.7     | +6.0   | --       | 0   | 38,645 die  |
|     | stages of  |                |           |          |           |        |          |     |             |
|     | 0504497    |                |           |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R25 | e38254c    | ``rsr_channel``| routed    | -132.7   | -38.6     | +2.0   | 41       | 56  | 38,645 die  |
|     | (trial)    |                | trial     |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R26 | 9cfc3e0    | ``otley_rsr``  | finished  | -249.5   | -329.4    | -32.1  | 3        | 0   | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R27 | 5957b8c    | ``rsr_channel``| ECO and   | -85.5    | -19.6     | +6.1   | 7        | 0   | 39,056 die  |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R27 | 5957b8c    | ``otley_rsr``  | ECO and   | -338.4   | -1,378    | -2.0   | 61       | 0   | 420,079 die |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R28 | a3a94ad    | ``otley_rsr``  | ECO       | -165.8   | -395      | -12.2  | 165      | 0   | 420,079 die |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R29 | 1311225    | ``rsr_channel``| ECO and   | -6.9     | -0.026    | +6.1   | 11       | 0   | 39,056 die  |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R30 | 5f7094d    | ``rsr_channel``| whole     | -14.3    | --        | +4.9   | 11       | 0   | 39,056 die  |
|     | (R29)      |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R30 | 5f7094d    | ``otley_rsr``  | ECO and   | -148.4   | -288      | -11.7  | 89       | 0   | 420,079 die |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R31 | 23e4421    | ``rsr_channel``| ECO and   | -142.2   | -30.4     | +5.4   | 24       | 0   | 39,056 die  |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R31 | 23e4421    | ``rsr_channel``| whole     | -134.4   | -24.85    | met    | 24       | 0   | 39,056 die  |
|     |            |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R31 | 23e4421    | ``otley_rsr``  | ECO and   | -186.3   | -386      | -10.2  | 61       | 0   | 420,079 die |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R32 | 23e4421    | ``otley_rsr``  | whole     | -176.8   | -409.4    | -9.5   | 61       | 0   | 420,079 die |
|     | (R31)      |                | sign-off  |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R32 | 4f70182    | ``rsr_channel``| ECO       | -21.1    | -1.36     | +6.8   | 5        | 1   | 39,056 die  |
|     | (trial C)  |                | (trial)   |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R33 | 8cd9294    | ``rsr_channel``| ECO and   | -228.0   | -23.73    | +3.6   | 17       | 0   | 39,107 die  |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R33 | 8cd9294    | ``rsr_channel``| sign-off  | -213.1   | -20.29    | met    | 17       | 0   | 39,107 die  |
|     |            |                | --only    |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R33 | 8cd9294    | ``otley_rsr``  | ECO and   | -277.7   | -313.5    | -13.7  | 352      | 0   | 420,079 die |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R34 | fcc175a    | both           | acceptance| --       | --        | --     | --       | --  | --          |
|     | (RTL       |                | sweep     |          |           |        |          |     |             |
|     | 4016add)   |                |           |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R35 | 6fcd783    | ``rsr_channel``| ECO and   | -227.5   | -24.35    | +6.0   | 17       | 0   | 39,107 die  |
|     |            |                | GDS       |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
| R35 | 6fcd783    | ``rsr_channel``| sign-off  | -213.8   | -20.63    | met    | 17       | 0   | 39,107 die  |
|     |            |                | --only    |          |           |        |          |     |             |
+-----+------------+----------------+-----------+----------+-----------+--------+----------+-----+-------------+
