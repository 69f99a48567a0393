from boucle_model import CommandQueue, clear_packet, config_packet, decode_packet, job_packet


def test_packets_typed_by_hand():
    assert decode_packet(0x0000000000000000).kind == "nop"
    assert decode_packet(0x1000000000000004).active == 4
    job = decode_packet(0x200000AB02000040)
    assert (job.kind, job.blocks, job.groups, job.tag) == ("job", 64, 512, 0xAB)
    assert job_packet(64, 512, 0xAB) == 0x200000AB02000040
    assert config_packet(16) == 0x1000000000000010


def test_field_limits():
    assert decode_packet(config_packet(1)).kind == "config"
    assert decode_packet(config_packet(16)).kind == "config"
    assert decode_packet(config_packet(0)).kind == "illegal"
    assert decode_packet(config_packet(17)).kind == "illegal"
    assert decode_packet(config_packet(31)).kind == "illegal"
    assert decode_packet(config_packet(12), num_tiles=12).kind == "config"
    assert decode_packet(config_packet(13), num_tiles=12).kind == "illegal"

    assert decode_packet(job_packet(1, 1)).kind == "job"
    assert decode_packet(job_packet(65535, 8192, 255)).kind == "job"
    assert decode_packet(job_packet(0, 1)).kind == "illegal"
    assert decode_packet(job_packet(1, 0)).kind == "illegal"
    assert decode_packet(job_packet(1, 8193)).kind == "illegal"
    assert decode_packet(job_packet(1, 0x3FFF)).kind == "illegal"


def test_other_opcodes_are_illegal():
    for opcode in range(4, 16):
        assert decode_packet(opcode << 60 | 5).kind == "illegal"
    for opcode in range(3, 16):
        assert decode_packet(opcode << 60 | 5, release="1.0").kind == "illegal"


def test_reserved_bits_are_ignored():
    assert decode_packet(0x0FFFFFFFFFFFFFFF).kind == "nop"
    assert decode_packet(0x3FFFFFFFFFFFFFFF).kind == "clear"
    assert decode_packet(0x3000000000000000).kind == "clear"
    assert decode_packet(0x1FFFFFFFFFFFFFE3).active == 3
    job = decode_packet(0x2FFFFF07C0030002)
    assert (job.kind, job.blocks, job.groups, job.tag) == ("job", 2, 3, 7)


def test_third_job_waits_for_its_own_parity():
    queue = CommandQueue()
    assert queue.offer(job_packet(4, 4, tag=10))
    first = queue.step()
    assert queue.offer(job_packet(1, 1, tag=11))
    second = queue.step()
    assert (first.parity, second.parity) == (0, 1)

    # job 0 is held up by a stalled tile and job 1 finishes first
    queue.finish(1)
    assert queue.offer(job_packet(2, 2, tag=12))
    assert queue.step() is None
    assert not queue.ready
    assert queue.busy
    assert queue.step() is None

    queue.finish(0)
    third = queue.step()
    assert (third.number, third.parity, third.tag) == (2, 0, 12)
    assert queue.ready


def test_never_more_than_two_jobs_in_flight():
    queue = CommandQueue()
    for tag in range(3):
        queue.offer(job_packet(1, 1, tag))
        queue.step()
    assert len(queue.in_flight) == 2
    assert queue.held.tag == 2


def test_config_waits_until_no_job_is_in_flight():
    queue = CommandQueue()
    queue.offer(job_packet(8, 8))
    job = queue.step()
    assert job.active == 16
    queue.offer(config_packet(5))
    assert queue.step() is None
    assert queue.active == 16
    queue.finish(job.parity)
    queue.step()
    assert queue.active == 5
    queue.offer(job_packet(8, 8))
    assert queue.step().active == 5


def test_nop_and_illegal_packets():
    queue = CommandQueue()
    queue.offer(0)
    queue.step()
    assert not queue.error and queue.ready and not queue.busy
    queue.offer(config_packet(0))
    queue.step()
    assert queue.error and queue.active == 16
    queue.offer(0)
    queue.step()
    assert queue.error
    queue.reset()
    assert not queue.error and queue.next_parity == 0


def test_clear_packet_typed_by_hand():
    assert clear_packet() == 0x3000000000000000
    assert decode_packet(0x3000000000000000).kind == "clear"
    assert decode_packet(0x3000000000000000, release="1.0").kind == "illegal"


def test_clear_after_an_illegal_packet():
    queue = CommandQueue()
    queue.offer(0x5000000000000000)
    queue.step()
    assert queue.error
    queue.offer(clear_packet())
    assert queue.error and not queue.ready and queue.busy
    assert queue.step() is None
    assert not queue.error and queue.ready and not queue.busy

    # an illegal packet after the CLEAR sets the flag again
    queue.offer(job_packet(0, 1))
    queue.step()
    assert queue.error


def test_clear_with_no_error_is_a_nop():
    queue = CommandQueue()
    queue.offer(clear_packet())
    queue.step()
    assert not queue.error and queue.ready
    assert (queue.active, queue.next_parity, queue.admitted) == (16, 0, 0)


def test_clear_waits_behind_a_waiting_config():
    queue = CommandQueue()
    queue.offer(job_packet(8, 8))
    job = queue.step()
    queue.offer(config_packet(0x1F))
    queue.step()
    assert queue.error
    queue.offer(config_packet(4))
    assert queue.step() is None
    assert not queue.offer(clear_packet())
    assert queue.error
    queue.finish(job.parity)
    queue.step()
    assert queue.active == 4 and queue.error
    assert queue.offer(clear_packet())
    queue.step()
    assert not queue.error and queue.active == 4


def test_clear_waits_behind_a_waiting_job():
    queue = CommandQueue()
    queue.offer(0xF000000000000000)
    queue.step()
    first = [queue.offer(job_packet(1, 1, tag)) and queue.step() for tag in (1, 2)]
    queue.offer(job_packet(3, 3, tag=3))
    assert queue.step() is None
    assert not queue.offer(clear_packet())
    queue.finish(first[0].parity)
    third = queue.step()
    assert (third.parity, third.tag) == (0, 3) and queue.error
    queue.offer(clear_packet())
    queue.step()
    assert not queue.error


def test_clear_leaves_jobs_in_flight_alone():
    cleared = CommandQueue()
    plain = CommandQueue()
    for queue, middle in ((cleared, clear_packet()), (plain, 0)):
        queue.offer(0x4000000000000000)
        queue.step()
        queue.offer(job_packet(6, 2, tag=9))
        queue.step()
        queue.offer(middle)
        queue.step()
        queue.offer(job_packet(5, 3, tag=10))
        queue.step()
    assert cleared.in_flight == plain.in_flight
    assert (cleared.next_parity, cleared.admitted) == (plain.next_parity, plain.admitted)
    assert not cleared.error and plain.error


def test_reset_keeps_the_release():
    queue = CommandQueue(release="1.0")
    queue.offer(clear_packet())
    queue.step()
    assert queue.error
    queue.reset()
    assert not queue.error
    queue.offer(clear_packet())
    queue.step()
    assert queue.error


def test_release_1_4_decodes_as_release_1_1():
    assert decode_packet(0x3000000000000000, release="1.4").kind == "clear"
    for opcode in range(4, 16):
        assert decode_packet(opcode << 60, release="1.4").kind == "illegal"
    job = decode_packet(0x2000000700030002, release="1.4")
    assert (job.kind, job.blocks, job.groups, job.tag) == ("job", 2, 3, 7)


def test_release_1_4_drops_config_and_job_behind_an_illegal_packet():
    queue = CommandQueue(release="1.4")
    queue.offer(config_packet(7))
    queue.step()
    queue.offer(0x9000000000000000)
    queue.step()
    assert queue.error

    # both leave at once and change nothing
    queue.offer(job_packet(3, 4, tag=1))
    assert queue.step() is None
    assert queue.ready and not queue.busy
    queue.offer(config_packet(2))
    assert queue.step() is None
    assert queue.ready
    queue.offer(0)
    queue.step()
    assert (queue.active, queue.next_parity, queue.admitted, queue.dropped) == (7, 0, 0, 2)
    assert queue.error

    queue.offer(clear_packet())
    queue.step()
    queue.offer(job_packet(4, 5, tag=2))
    job = queue.step()
    assert (job.number, job.parity, job.tag, job.active) == (0, 0, 2, 7)
    assert queue.dropped == 2


def test_release_1_4_keeps_jobs_in_flight_and_parity():
    queue = CommandQueue(release="1.4")
    first = queue.offer(job_packet(8, 64, tag=1)) and queue.step()
    second = queue.offer(job_packet(1, 2, tag=2)) and queue.step()
    queue.offer(0x4000000000000000)
    queue.step()

    # parity 0 is busy and a job is in flight, yet neither packet waits
    queue.offer(job_packet(3, 4, tag=3))
    assert queue.step() is None and queue.ready
    queue.offer(config_packet(5))
    assert queue.step() is None and queue.ready
    assert queue.in_flight == {0: first, 1: second}

    queue.offer(clear_packet())
    queue.step()
    queue.finish(second.parity)
    queue.offer(job_packet(2, 5, tag=4))
    assert queue.step() is None
    queue.finish(first.parity)
    waiting = queue.step()
    assert (waiting.number, waiting.parity, waiting.tag, waiting.active) == (2, 0, 4, 16)


def test_release_1_1_runs_packets_behind_an_illegal_packet():
    queue = CommandQueue()
    queue.offer(0x4000000000000000)
    queue.step()
    queue.offer(config_packet(3))
    queue.step()
    queue.offer(job_packet(2, 5, tag=9))
    job = queue.step()
    assert queue.error and queue.dropped == 0
    assert (job.parity, job.active) == (0, 3)


def test_release_1_4_reset_ends_the_drop():
    queue = CommandQueue(release="1.4")
    queue.offer(0xF000000000000000)
    queue.step()
    queue.offer(job_packet(2, 2))
    assert queue.step() is None
    queue.reset()
    assert queue.release == "1.4" and not queue.error and queue.dropped == 0
    queue.offer(job_packet(3, 5, tag=6))
    job = queue.step()
    assert (job.number, job.parity, job.tag) == (0, 0, 6)
