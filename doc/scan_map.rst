.. Written by scripts/scan_map.py (make scan-map), not by hand.
.. Partition chain tables: build/ocu_part/scan, scan stage 2eb7ea7253c9104baed17ac028438774487bc75d, 2026-12-26 16:11 UTC.
.. Top chain tables: build/galop_ocu/scan, scan stage 82803bf0e76b9a25c59fc7ec0bb61dd33598ca43, 2026-12-26 23:29 UTC.

Galop-OCU scan chains
=====================

The figures below are read from the chain tables that the scan stage of each level wrote, ``build/ocu_part/scan`` (stage hash ``2eb7ea7253c9``) and ``build/galop_ocu/scan`` (stage hash ``82803bf0e76b``).
Register names are those of the layout database, with brackets escaped as in DEF. Every scan flop is an ``SDFH`` with only a QN output, so a chain of odd length inverts the data that it shifts.

Shift groups
------------

.. list-table:: Shift groups
   :header-rows: 1
   :widths: 8 26 14 14 22 16

   * - Group
     - Partitions
     - Top registers
     - Chains
     - Chain length
     - Spread (flops)
   * - 0
     - ``u_part0``, ``u_part4``
     - 5,269
     - 0 to 7
     - 2,653 to 2,654
     - 1
   * - 1
     - ``u_part1``, ``u_part5``
     - 0
     - 8 to 15
     - 1,995 to 1,996
     - 1
   * - 2
     - ``u_part2``, ``u_part6``
     - 0
     - 16 to 23
     - 1,995 to 1,996
     - 1
   * - 3
     - ``u_part3``, ``u_part7``
     - 0
     - 24 to 31
     - 1,995 to 1,996
     - 1

Chains at the top ports
-----------------------

.. list-table:: Top chains
   :header-rows: 1
   :widths: 6 6 10 10 14 8 8 19 19

   * - Chain
     - Group
     - Scan in
     - Scan out
     - Top or partition
     - Length
     - Inverts
     - First register
     - Last register
   * - 0
     - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - top, u_part0 chain 0
     - 2,654
     - no
     - ``u_log.report_record\[111\]_reg``
     - ``u_part0/u_fill_response.response_entry\[34\]_reg``
   * - 1
     - 0
     - ``scan_in[1]``
     - ``scan_out[1]``
     - top, u_part0 chain 1
     - 2,654
     - no
     - ``u_log.report_record\[82\]_reg``
     - ``u_part0/u_fill_response.response_entry\[23\]_reg``
   * - 2
     - 0
     - ``scan_in[2]``
     - ``scan_out[2]``
     - top, u_part0 chain 2
     - 2,654
     - no
     - ``u_log.report_record\[98\]_reg``
     - ``u_part0/block_page\[7\]_reg``
   * - 3
     - 0
     - ``scan_in[3]``
     - ``scan_out[3]``
     - top, u_part0 chain 3
     - 2,654
     - no
     - ``key_cfg_index\[1\]_reg``
     - ``u_part0/u_report_queue.queue\[2\]\[8\]_reg``
   * - 4
     - 0
     - ``scan_in[4]``
     - ``scan_out[4]``
     - top, u_part4 chain 0
     - 2,654
     - no
     - ``u_fill.back_ppn\[107\]_reg``
     - ``u_part4/u_fill_response.response_entry\[34\]_reg``
   * - 5
     - 0
     - ``scan_in[5]``
     - ``scan_out[5]``
     - top, u_part4 chain 1
     - 2,654
     - no
     - ``u_fill.back_ppn\[106\]_reg``
     - ``u_part4/u_fill_response.response_entry\[23\]_reg``
   * - 6
     - 0
     - ``scan_in[6]``
     - ``scan_out[6]``
     - top, u_part4 chain 2
     - 2,654
     - no
     - ``u_fill.back_ppn\[86\]_reg``
     - ``u_part4/block_page\[7\]_reg``
   * - 7
     - 0
     - ``scan_in[7]``
     - ``scan_out[7]``
     - top, u_part4 chain 3
     - 2,653
     - yes
     - ``u_fill.back_slot\[3\]_reg``
     - ``u_part4/u_report_queue.queue\[2\]\[8\]_reg``
   * - 8
     - 1
     - ``scan_in[8]``
     - ``scan_out[8]``
     - u_part1 chain 0
     - 1,996
     - no
     - ``u_part1/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part1/u_fill_response.response_entry\[34\]_reg``
   * - 9
     - 1
     - ``scan_in[9]``
     - ``scan_out[9]``
     - u_part1 chain 1
     - 1,995
     - yes
     - ``u_part1/vio_record\[34\]_reg``
     - ``u_part1/u_fill_response.response_entry\[23\]_reg``
   * - 10
     - 1
     - ``scan_in[10]``
     - ``scan_out[10]``
     - u_part1 chain 2
     - 1,995
     - yes
     - ``u_part1/u_fill_response.response_entry\[40\]_reg``
     - ``u_part1/block_page\[7\]_reg``
   * - 11
     - 1
     - ``scan_in[11]``
     - ``scan_out[11]``
     - u_part1 chain 3
     - 1,995
     - yes
     - ``u_part1/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part1/u_report_queue.queue\[2\]\[8\]_reg``
   * - 12
     - 1
     - ``scan_in[12]``
     - ``scan_out[12]``
     - u_part5 chain 0
     - 1,996
     - no
     - ``u_part5/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part5/u_fill_response.response_entry\[34\]_reg``
   * - 13
     - 1
     - ``scan_in[13]``
     - ``scan_out[13]``
     - u_part5 chain 1
     - 1,995
     - yes
     - ``u_part5/vio_record\[34\]_reg``
     - ``u_part5/u_fill_response.response_entry\[23\]_reg``
   * - 14
     - 1
     - ``scan_in[14]``
     - ``scan_out[14]``
     - u_part5 chain 2
     - 1,995
     - yes
     - ``u_part5/u_fill_response.response_entry\[40\]_reg``
     - ``u_part5/block_page\[7\]_reg``
   * - 15
     - 1
     - ``scan_in[15]``
     - ``scan_out[15]``
     - u_part5 chain 3
     - 1,995
     - yes
     - ``u_part5/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part5/u_report_queue.queue\[2\]\[8\]_reg``
   * - 16
     - 2
     - ``scan_in[16]``
     - ``scan_out[16]``
     - u_part2 chain 0
     - 1,996
     - no
     - ``u_part2/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part2/u_fill_response.response_entry\[34\]_reg``
   * - 17
     - 2
     - ``scan_in[17]``
     - ``scan_out[17]``
     - u_part2 chain 1
     - 1,995
     - yes
     - ``u_part2/vio_record\[34\]_reg``
     - ``u_part2/u_fill_response.response_entry\[23\]_reg``
   * - 18
     - 2
     - ``scan_in[18]``
     - ``scan_out[18]``
     - u_part2 chain 2
     - 1,995
     - yes
     - ``u_part2/u_fill_response.response_entry\[40\]_reg``
     - ``u_part2/block_page\[7\]_reg``
   * - 19
     - 2
     - ``scan_in[19]``
     - ``scan_out[19]``
     - u_part2 chain 3
     - 1,995
     - yes
     - ``u_part2/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part2/u_report_queue.queue\[2\]\[8\]_reg``
   * - 20
     - 2
     - ``scan_in[20]``
     - ``scan_out[20]``
     - u_part6 chain 0
     - 1,996
     - no
     - ``u_part6/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part6/u_fill_response.response_entry\[34\]_reg``
   * - 21
     - 2
     - ``scan_in[21]``
     - ``scan_out[21]``
     - u_part6 chain 1
     - 1,995
     - yes
     - ``u_part6/vio_record\[34\]_reg``
     - ``u_part6/u_fill_response.response_entry\[23\]_reg``
   * - 22
     - 2
     - ``scan_in[22]``
     - ``scan_out[22]``
     - u_part6 chain 2
     - 1,995
     - yes
     - ``u_part6/u_fill_response.response_entry\[40\]_reg``
     - ``u_part6/block_page\[7\]_reg``
   * - 23
     - 2
     - ``scan_in[23]``
     - ``scan_out[23]``
     - u_part6 chain 3
     - 1,995
     - yes
     - ``u_part6/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part6/u_report_queue.queue\[2\]\[8\]_reg``
   * - 24
     - 3
     - ``scan_in[24]``
     - ``scan_out[24]``
     - u_part3 chain 0
     - 1,996
     - no
     - ``u_part3/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part3/u_fill_response.response_entry\[34\]_reg``
   * - 25
     - 3
     - ``scan_in[25]``
     - ``scan_out[25]``
     - u_part3 chain 1
     - 1,995
     - yes
     - ``u_part3/vio_record\[34\]_reg``
     - ``u_part3/u_fill_response.response_entry\[23\]_reg``
   * - 26
     - 3
     - ``scan_in[26]``
     - ``scan_out[26]``
     - u_part3 chain 2
     - 1,995
     - yes
     - ``u_part3/u_fill_response.response_entry\[40\]_reg``
     - ``u_part3/block_page\[7\]_reg``
   * - 27
     - 3
     - ``scan_in[27]``
     - ``scan_out[27]``
     - u_part3 chain 3
     - 1,995
     - yes
     - ``u_part3/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part3/u_report_queue.queue\[2\]\[8\]_reg``
   * - 28
     - 3
     - ``scan_in[28]``
     - ``scan_out[28]``
     - u_part7 chain 0
     - 1,996
     - no
     - ``u_part7/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part7/u_fill_response.response_entry\[34\]_reg``
   * - 29
     - 3
     - ``scan_in[29]``
     - ``scan_out[29]``
     - u_part7 chain 1
     - 1,995
     - yes
     - ``u_part7/vio_record\[34\]_reg``
     - ``u_part7/u_fill_response.response_entry\[23\]_reg``
   * - 30
     - 3
     - ``scan_in[30]``
     - ``scan_out[30]``
     - u_part7 chain 2
     - 1,995
     - yes
     - ``u_part7/u_fill_response.response_entry\[40\]_reg``
     - ``u_part7/block_page\[7\]_reg``
   * - 31
     - 3
     - ``scan_in[31]``
     - ``scan_out[31]``
     - u_part7 chain 3
     - 1,995
     - yes
     - ``u_part7/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part7/u_report_queue.queue\[2\]\[8\]_reg``

Segments of the top chains
--------------------------

Each top chain is listed from its scan input. The top's registers come first, and the chain then enters the partition's scan input and leaves by its scan output.

.. list-table:: Segments
   :header-rows: 1
   :widths: 6 6 16 8 32 32

   * - Chain
     - Group
     - Top or partition
     - Length
     - First register
     - Last register
   * - 0
     - 0
     - top
     - 658
     - ``u_log.report_record\[111\]_reg``
     - ``spine_vio_record\[94\]_reg``
   * - 0
     - 0
     - u_part0 chain 0
     - 1,996
     - ``u_part0/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part0/u_fill_response.response_entry\[34\]_reg``
   * - 1
     - 0
     - top
     - 659
     - ``u_log.report_record\[82\]_reg``
     - ``spine_vio_record\[42\]_reg``
   * - 1
     - 0
     - u_part0 chain 1
     - 1,995
     - ``u_part0/vio_record\[34\]_reg``
     - ``u_part0/u_fill_response.response_entry\[23\]_reg``
   * - 2
     - 0
     - top
     - 659
     - ``u_log.report_record\[98\]_reg``
     - ``north_fill_rsp_entry\[507\]_reg``
   * - 2
     - 0
     - u_part0 chain 2
     - 1,995
     - ``u_part0/u_fill_response.response_entry\[40\]_reg``
     - ``u_part0/block_page\[7\]_reg``
   * - 3
     - 0
     - top
     - 659
     - ``key_cfg_index\[1\]_reg``
     - ``spine_fill_req_ppn\[119\]_reg``
   * - 3
     - 0
     - u_part0 chain 3
     - 1,995
     - ``u_part0/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part0/u_report_queue.queue\[2\]\[8\]_reg``
   * - 4
     - 0
     - top
     - 658
     - ``u_fill.back_ppn\[107\]_reg``
     - ``north_chg_ppn\[19\]_reg``
   * - 4
     - 0
     - u_part4 chain 0
     - 1,996
     - ``u_part4/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part4/u_fill_response.response_entry\[34\]_reg``
   * - 5
     - 0
     - top
     - 659
     - ``u_fill.back_ppn\[106\]_reg``
     - ``north_fill_rsp_entry\[496\]_reg``
   * - 5
     - 0
     - u_part4 chain 1
     - 1,995
     - ``u_part4/vio_record\[34\]_reg``
     - ``u_part4/u_fill_response.response_entry\[23\]_reg``
   * - 6
     - 0
     - top
     - 659
     - ``u_fill.back_ppn\[86\]_reg``
     - ``spine_fill_req_ppn\[275\]_reg``
   * - 6
     - 0
     - u_part4 chain 2
     - 1,995
     - ``u_part4/u_fill_response.response_entry\[40\]_reg``
     - ``u_part4/block_page\[7\]_reg``
   * - 7
     - 0
     - top
     - 658
     - ``u_fill.back_slot\[3\]_reg``
     - ``u_fill.port_entry\[53\]_reg``
   * - 7
     - 0
     - u_part4 chain 3
     - 1,995
     - ``u_part4/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part4/u_report_queue.queue\[2\]\[8\]_reg``
   * - 8
     - 1
     - u_part1 chain 0
     - 1,996
     - ``u_part1/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part1/u_fill_response.response_entry\[34\]_reg``
   * - 9
     - 1
     - u_part1 chain 1
     - 1,995
     - ``u_part1/vio_record\[34\]_reg``
     - ``u_part1/u_fill_response.response_entry\[23\]_reg``
   * - 10
     - 1
     - u_part1 chain 2
     - 1,995
     - ``u_part1/u_fill_response.response_entry\[40\]_reg``
     - ``u_part1/block_page\[7\]_reg``
   * - 11
     - 1
     - u_part1 chain 3
     - 1,995
     - ``u_part1/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part1/u_report_queue.queue\[2\]\[8\]_reg``
   * - 12
     - 1
     - u_part5 chain 0
     - 1,996
     - ``u_part5/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part5/u_fill_response.response_entry\[34\]_reg``
   * - 13
     - 1
     - u_part5 chain 1
     - 1,995
     - ``u_part5/vio_record\[34\]_reg``
     - ``u_part5/u_fill_response.response_entry\[23\]_reg``
   * - 14
     - 1
     - u_part5 chain 2
     - 1,995
     - ``u_part5/u_fill_response.response_entry\[40\]_reg``
     - ``u_part5/block_page\[7\]_reg``
   * - 15
     - 1
     - u_part5 chain 3
     - 1,995
     - ``u_part5/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part5/u_report_queue.queue\[2\]\[8\]_reg``
   * - 16
     - 2
     - u_part2 chain 0
     - 1,996
     - ``u_part2/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part2/u_fill_response.response_entry\[34\]_reg``
   * - 17
     - 2
     - u_part2 chain 1
     - 1,995
     - ``u_part2/vio_record\[34\]_reg``
     - ``u_part2/u_fill_response.response_entry\[23\]_reg``
   * - 18
     - 2
     - u_part2 chain 2
     - 1,995
     - ``u_part2/u_fill_response.response_entry\[40\]_reg``
     - ``u_part2/block_page\[7\]_reg``
   * - 19
     - 2
     - u_part2 chain 3
     - 1,995
     - ``u_part2/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part2/u_report_queue.queue\[2\]\[8\]_reg``
   * - 20
     - 2
     - u_part6 chain 0
     - 1,996
     - ``u_part6/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part6/u_fill_response.response_entry\[34\]_reg``
   * - 21
     - 2
     - u_part6 chain 1
     - 1,995
     - ``u_part6/vio_record\[34\]_reg``
     - ``u_part6/u_fill_response.response_entry\[23\]_reg``
   * - 22
     - 2
     - u_part6 chain 2
     - 1,995
     - ``u_part6/u_fill_response.response_entry\[40\]_reg``
     - ``u_part6/block_page\[7\]_reg``
   * - 23
     - 2
     - u_part6 chain 3
     - 1,995
     - ``u_part6/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part6/u_report_queue.queue\[2\]\[8\]_reg``
   * - 24
     - 3
     - u_part3 chain 0
     - 1,996
     - ``u_part3/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part3/u_fill_response.response_entry\[34\]_reg``
   * - 25
     - 3
     - u_part3 chain 1
     - 1,995
     - ``u_part3/vio_record\[34\]_reg``
     - ``u_part3/u_fill_response.response_entry\[23\]_reg``
   * - 26
     - 3
     - u_part3 chain 2
     - 1,995
     - ``u_part3/u_fill_response.response_entry\[40\]_reg``
     - ``u_part3/block_page\[7\]_reg``
   * - 27
     - 3
     - u_part3 chain 3
     - 1,995
     - ``u_part3/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part3/u_report_queue.queue\[2\]\[8\]_reg``
   * - 28
     - 3
     - u_part7 chain 0
     - 1,996
     - ``u_part7/u_tracker.page\[11\]\[17\]_reg``
     - ``u_part7/u_fill_response.response_entry\[34\]_reg``
   * - 29
     - 3
     - u_part7 chain 1
     - 1,995
     - ``u_part7/vio_record\[34\]_reg``
     - ``u_part7/u_fill_response.response_entry\[23\]_reg``
   * - 30
     - 3
     - u_part7 chain 2
     - 1,995
     - ``u_part7/u_fill_response.response_entry\[40\]_reg``
     - ``u_part7/block_page\[7\]_reg``
   * - 31
     - 3
     - u_part7 chain 3
     - 1,995
     - ``u_part7/u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_part7/u_report_queue.queue\[2\]\[8\]_reg``

Partition chains
----------------

The partition's chains are stitched inside ``ocu_part`` and are the same in all eight instances. A partition learns its group from the clock that the top gives it.

.. list-table:: Partition chains
   :header-rows: 1
   :widths: 6 10 10 8 8 20 20 18

   * - Chain
     - Scan in
     - Scan out
     - Length
     - Inverts
     - First register
     - Last register
     - Top chains
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,996
     - no
     - ``u_tracker.page\[11\]\[17\]_reg``
     - ``u_fill_response.response_entry\[34\]_reg``
     - 0 (u_part0), 4 (u_part4), 8 (u_part1), 12 (u_part5), 16 (u_part2), 20 (u_part6), 24 (u_part3), 28 (u_part7)
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,995
     - yes
     - ``vio_record\[34\]_reg``
     - ``u_fill_response.response_entry\[23\]_reg``
     - 1 (u_part0), 5 (u_part4), 9 (u_part1), 13 (u_part5), 17 (u_part2), 21 (u_part6), 25 (u_part3), 29 (u_part7)
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,995
     - yes
     - ``u_fill_response.response_entry\[40\]_reg``
     - ``block_page\[7\]_reg``
     - 2 (u_part0), 6 (u_part4), 10 (u_part1), 14 (u_part5), 18 (u_part2), 22 (u_part6), 26 (u_part3), 30 (u_part7)
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,995
     - yes
     - ``u_report_queue.queue\[3\]\[22\]_reg``
     - ``u_report_queue.queue\[2\]\[8\]_reg``
     - 3 (u_part0), 7 (u_part4), 11 (u_part1), 15 (u_part5), 19 (u_part2), 23 (u_part6), 27 (u_part3), 31 (u_part7)
