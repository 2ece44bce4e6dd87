package ulc_pol_pkg;

  localparam int FrameLength = 18;

  // pool operations of one update and of one beam
  typedef enum int {
    OpY,
    OpQ,
    OpV,
    OpT,
    OpZ,
    OpA,
    OpG,
    OpBeam
  } op_t;

  function automatic int loop_budget(input int n);
    return n == 2 ? 54 : 36;
  endfunction

  function automatic int beam_start(input int n);
    return n == 2 ? 4 : n == 3 ? 3 : 2;
  endfunction

  function automatic int z_start(input int n);
    return n == 2 ? 26 : n == 3 ? 24 : 23;
  endfunction

  function automatic int qv_start(input int n);
    return 7 / n + 5;
  endfunction

  function automatic int t_cycle(input int n);
    return qv_start(n) + 4;
  endfunction

  // place of an operation in its packed sequence: Y, beam, Q with V, and Z with A (and G for two multipliers)
  function automatic int op_position(input int n, input op_t op, input int i);
    case (op)
      OpQ:     return 0;
      OpV:     return i + 1;
      OpZ:     return 0;
      OpA:     return n == 3 ? i : i + 1;
      OpG:     return n == 2 ? i + 9 : i;
      default: return i;
    endcase
  endfunction

  function automatic int op_base(input int n, input op_t op);
    case (op)
      OpY:     return 0;
      OpQ:     return qv_start(n);
      OpV:     return qv_start(n);
      OpZ:     return z_start(n);
      OpA:     return n == 3 ? z_start(n) + 1 : z_start(n);
      OpG:     return n == 2 ? z_start(n) : z_start(n) + 4;
      OpBeam:  return beam_start(n);
      default: return 0;
    endcase
  endfunction

  // issue cycle in the tracker window, or for a beam in its own frame, counted from compute start
  function automatic int op_cycle(input int n, input op_t op, input int i);
    if (op == OpT)
      return t_cycle(n);
    return op_base(n, op) + op_position(n, op, i) / n;
  endfunction

  function automatic int op_slot(input int n, input op_t op, input int i);
    if (op == OpT)
      return op_cycle(n, OpV, 7) == t_cycle(n) ? op_position(n, OpV, 7) % n + 1 : 0;
    return op_position(n, op, i) % n;
  endfunction

  // steps between the pool operations
  function automatic int y_done(input int n);
    return op_cycle(n, OpY, 7) + 3;
  endfunction

  function automatic int q_arrival(input int n);
    return op_cycle(n, OpQ, 0) + 3;
  endfunction

  function automatic int v_done(input int n);
    return op_cycle(n, OpV, 7) + 3;
  endfunction

  function automatic int t_arrival(input int n);
    return t_cycle(n) + 3;
  endfunction

  function automatic int z_arrival(input int n);
    return op_cycle(n, OpZ, 0) + 3;
  endfunction

  function automatic int loop_done(input int n);
    return op_cycle(n, OpG, 7) + 3;
  endfunction

endpackage
