/^input op_a op_valid$/d
