package host_cores_pkg;

  import "DPI-C" function void cores_start(input int acknowledge_every, input longint acknowledge_delay,
                                           input longint reask_time, input longint register_timeout,
                                           input int sequence_start, input longint now);
  import "DPI-C" function void cores_restart(input longint now);
  import "DPI-C" function void cores_join(input int session, input int base, input longint now);
  import "DPI-C" function void cores_byte(input int value);
  import "DPI-C" function void cores_receive_data(input longint now);
  import "DPI-C" function void cores_receive_reply(input longint now);
  import "DPI-C" function void cores_tick(input longint now);
  import "DPI-C" function int cores_message();
  import "DPI-C" function int cores_message_byte(input int index);
  import "DPI-C" function int cores_fragment(output int first_sequence, output int session, output int again);
  import "DPI-C" function int cores_fragment_word(input int index);
  import "DPI-C" function int cores_held();
  import "DPI-C" function longint cores_counter(input string name);
  import "DPI-C" function void cores_operation(input int code, input int length, input int address, input int data);
  import "DPI-C" function int cores_submit(input longint now);
  import "DPI-C" function int cores_result(output int state, output int attempts);
  import "DPI-C" function int cores_result_data(input int index);
  import "DPI-C" function int cores_result_operations();
  import "DPI-C" function int cores_block_words(input int block);
  import "DPI-C" function int cores_block_word(input int block, input int index);
  import "DPI-C" function int cores_run_file(input string path);
  import "DPI-C" function int cores_run_file_log(input string run_path, input string log_path);

endpackage
