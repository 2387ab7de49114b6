// Clock with one long branch

module skewed (clk, d, q_near, q_far);
  input clk;
  input d;
  output q_near;
  output q_far;

  wire branch1, branch2, branch3, branch4, branch5, branch6, branch7, branch8, branch9, branch10, branch11, branch12;

  BUFx2_ASAP7_75t_R u_branch1 (.A(clk), .Y(branch1));
  BUFx2_ASAP7_75t_R u_branch2 (.A(branch1), .Y(branch2));
  BUFx2_ASAP7_75t_R u_branch3 (.A(branch2), .Y(branch3));
  BUFx2_ASAP7_75t_R u_branch4 (.A(branch3), .Y(branch4));
  BUFx2_ASAP7_75t_R u_branch5 (.A(branch4), .Y(branch5));
  BUFx2_ASAP7_75t_R u_branch6 (.A(branch5), .Y(branch6));
  BUFx2_ASAP7_75t_R u_branch7 (.A(branch6), .Y(branch7));
  BUFx2_ASAP7_75t_R u_branch8 (.A(branch7), .Y(branch8));
  BUFx2_ASAP7_75t_R u_branch9 (.A(branch8), .Y(branch9));
  BUFx2_ASAP7_75t_R u_branch10 (.A(branch9), .Y(branch10));
  BUFx2_ASAP7_75t_R u_branch11 (.A(branch10), .Y(branch11));
  BUFx2_ASAP7_75t_R u_branch12 (.A(branch11), .Y(branch12));

  DFFHQNx1_ASAP7_75t_R u_near (.CLK(clk), .D(d), .QN(q_near));
  DFFHQNx1_ASAP7_75t_R u_far (.CLK(branch12), .D(d), .QN(q_far));
endmodule
