`define GRADE_UNITS_MSB 509
`define GRADE_UNITS_LSB 507
`define FIELDS_RELATED(name) (u_grade_merge.name[30:3] == u_b0_merge.name[33:6] && u_grade_merge.name[2:0] == u_b0_merge.name[5:3])
`define COUNT_RELATED (u_grade_merge.r2_count_q == u_b0_merge.r2_count_q[5:3] && u_grade_merge.r2_shift_q == u_b0_merge.r2_shift_q[6:3])
