// Hand-made response sequences through the bench's response checker
`timescale 1ns/1ps

module response_order_tb;

  import hbmc_pkg::*;
  import hbmc_ref_model::*;

  ref_model model;
  int failures = 0;

  // class 0 with the reset map: list entry = addr[1:0], bank = addr[5:2]
  function automatic logic [26:0] location(int index, int bank, int row);
    return {2'b00, row[13:0], 5'd3, bank[3:0], index[1:0]};
  endfunction

  function automatic void accept(int id, bit write, logic [26:0] addr, longint now);
    expectation_t entry;
    entry = model.accept(0, id, id, write, 0, addr, '0, now);
  endfunction

  function automatic void bundle(int id, longint act);
    int index;
    index = model.find_id(0, id);
    if (index < 0) begin
      $display("CASE FAIL: bench error, ID %0d is not outstanding", id);
      failures++;
      return;
    end
    model.note_bundle(0, model.expected[0][index].serial, act, act + T_RCD, model.expected[0][index].write);
  endfunction

  function automatic void answer(int id, longint now);
    expectation_t entry;
    void'(model.respond(0, id, now, entry));
  endfunction

  function automatic void watch_until(longint from, longint to);
    for (longint now = from; now <= to; now++)
      model.watch(0, now, 0);
  endfunction

  // each case starts from a fresh model and ends with the problems it expects, or none
  function automatic void start();
    model = new();
  endfunction

  function automatic void expect_problem(string name, string word);
    bit found;
    found = 0;
    foreach (model.problems[i]) begin
      for (int j = 0; j + word.len() <= model.problems[i].len(); j++)
        if (model.problems[i].substr(j, j + word.len() - 1) == word)
          found = 1;
    end
    if (word == "" && model.problems.size() > 0) begin
      $display("CASE FAIL %s: refused a legal sequence: %s", name, model.problems[0]);
      failures++;
    end else if (word != "" && !found) begin
      $display("CASE FAIL %s: accepted, expected a problem with '%s'", name, word);
      failures++;
    end else if (word == "") begin
      $display("case %s: accepted", name);
    end else begin
      $display("case %s: refused", name);
    end
  endfunction

  initial begin
    // a younger write completes before an older read and is answered first
    start();
    accept(1, 0, location(0, 1, 10), 10);
    accept(2, 1, location(1, 2, 11), 11);
    bundle(2, 20);
    bundle(1, 60);
    answer(2, 44);
    answer(1, 102);
    expect_problem("younger_write_first", "");

    // the same two answered in request order, the read after the write had completed
    start();
    accept(1, 0, location(0, 1, 10), 10);
    accept(2, 1, location(1, 2, 11), 11);
    bundle(2, 20);
    bundle(1, 60);
    answer(1, 102);
    expect_problem("request_order_after_completion", "completed first");

    // two reads to one location answered youngest first
    start();
    accept(1, 0, location(2, 5, 12), 10);
    accept(2, 0, location(2, 5, 12), 11);
    bundle(1, 20);
    bundle(2, 59);
    answer(2, 101);
    expect_problem("same_location_youngest_first", "same location");

    // a read and a write that complete in the same cycle: the read goes first
    start();
    accept(1, 0, location(0, 1, 10), 10);
    accept(2, 1, location(1, 2, 11), 11);
    bundle(1, 20);
    bundle(2, 37);
    answer(2, 61);
    expect_problem("write_before_read_same_cycle", "completed first");

    // an address error passes an older read, and a later read may not pass the error
    start();
    accept(1, 0, location(0, 1, 10), 10);
    accept(2, 0, 27'h400_0000, 11);
    accept(3, 0, location(1, 3, 13), 12);
    answer(2, 14);
    expect_problem("error_passes_older", "");
    start();
    accept(1, 0, 27'h400_0000, 11);
    accept(2, 0, location(1, 3, 13), 12);
    bundle(2, 20);
    answer(2, 62);
    expect_problem("later_read_passes_error", "completed first");

    // a response with an ID that is not outstanding, and an ID answered twice
    start();
    accept(1, 0, location(0, 1, 10), 10);
    answer(7, 20);
    expect_problem("unknown_id", "not outstanding");
    start();
    accept(1, 1, location(0, 1, 10), 10);
    bundle(1, 20);
    answer(1, 44);
    answer(1, 45);
    expect_problem("id_twice", "not outstanding");

    // an ID used again right after its response
    start();
    accept(1, 1, location(0, 1, 10), 10);
    bundle(1, 20);
    answer(1, 44);
    accept(1, 0, location(0, 1, 10), 45);
    bundle(1, 84);
    answer(1, 126);
    expect_problem("id_used_again", "");

    // a completed write left unanswered past the bound, and one answered in time
    start();
    accept(1, 1, location(0, 1, 10), 10);
    bundle(1, 20);
    watch_until(10, 42 + ANSWER_PIPELINE + CLASS_TAGS - 1);
    expect_problem("answered_in_time", "");
    watch_until(42 + ANSWER_PIPELINE + CLASS_TAGS, 42 + ANSWER_PIPELINE + CLASS_TAGS);
    expect_problem("answered_late", "after it completed");

    if (failures > 0)
      $display("CASES FAIL %0d", failures);
    else
      $display("CASES PASS");
    $finish;
  end

endmodule
