  // SYNC queued in the USB chip together with a CONTROL write that resets the bridge

  localparam realtime QUEUED_SYNC_LIMIT_PS = 100.0e6;

  // The eleven bytes go into the chip in one time step and the chip does not stall in this case, so RXF#
  // stays low until the last of them has gone. The bridge reads ahead while the write runs, so it has
  // taken some or all of SYNC when the reset lands.
  task automatic bridge_reset_sync_queued();
    logic [7:0] value;
    logic [7:0] answer;
    realtime    queued;
    realtime    stamp;
    bit         ok;
    bit         resynced;
    longint     first_byte;
    longint     taken;
    string      received;

    host_acquire();
    if (u_usb.pending_input() != 0 || u_usb.from_device.size() != 0)
      fail($sformatf("queued SYNC: chip holds %0d bytes to the bridge and %0d to the host before the write",
                     u_usb.pending_input(), u_usb.from_device.size()));

    queued = $realtime;
    first_byte = u_usb.bytes_queued;
    host_send_write(ADDRESS_CONTROL, 32'h0000_0100);
    host_send_sync();

    wait_level(DOMAIN_BRIDGE, 1'b0, 1.0e6, ok);
    if (!ok)
      fail("queued SYNC: bridge reset never asserted");
    taken = u_usb.bytes_consumed - first_byte;
    note($sformatf("queued SYNC: bridge reset asserts with %0d of the 11 bytes taken from the chip", taken));

    // Only the write's 00 status, sent before the reset, may come ahead of E5
    received = "";
    resynced = 0;
    while (!resynced && $realtime < queued + QUEUED_SYNC_LIMIT_PS) begin
      u_usb.receive(value, stamp, ok, 1);
      if (!ok)
        continue;
      received = received == "" ? $sformatf("%02h", value) : $sformatf("%s %02h", received, value);
      if (value === STATUS_RESYNC)
        resynced = 1;
      else if (value !== STATUS_OK || received != "00" || stamp > reset_fall_time[DOMAIN_BRIDGE])
        fail($sformatf("queued SYNC: bridge sent %s, expected E5 after at most the write's 00", received));
    end

    if (resynced) begin
      note($sformatf("queued SYNC: bridge sent %s, %0.1f us after the bytes were queued", received,
                     (stamp - queued) / 1.0e6));
      if (u_usb.pending_input() != 0)
        fail($sformatf("queued SYNC: chip still holds %0d bytes after E5", u_usb.pending_input()));
    end else begin
      fail($sformatf("queued SYNC: no E5 within 100 us, bridge sent %s, chip holds %0d of the 11 bytes",
                     received == "" ? "nothing" : received, u_usb.pending_input()));

      // Recover as a host would, so that the rest of the run still means something
      host_send_sync();
      host_receive(answer, stamp, ok);
      if (ok)
        note($sformatf("queued SYNC: a second SYNC is answered %02h", answer));
      else
        note("queued SYNC: a second SYNC is not answered either");
    end

    host_receive(answer, stamp, ok);
    if (ok)
      fail($sformatf("queued SYNC: extra byte %02h after E5", answer));
    host_release();

    expect_read(ADDRESS_ID, CORE_ID, "ID after the queued SYNC");
    host_sync(answer);
    if (answer !== STATUS_SYNC)
      fail($sformatf("SYNC after the queued SYNC answered %02h, expected E0", answer));
  endtask
