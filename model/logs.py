import random

BLOCK_BYTES = 4096

LEVELS = ["INFO", "INFO", "INFO", "INFO", "DEBUG", "DEBUG", "WARN", "ERROR"]
VERBS = ["GET", "GET", "GET", "GET", "POST", "POST", "PUT", "DELETE", "HEAD"]
STATUSES = ["200", "200", "200", "200", "200", "201", "204", "301", "304", "400", "404", "404", "500", "503"]
HOSTS = ["web-01.eu-west-1.internal", "web-02.eu-west-1.internal", "web-03.us-east-1.internal",
         "api-01.us-east-1.internal", "api-02.eu-west-1.internal", "db-01.ap-south-1.internal"]
SERVICES = ["ingest", "auth", "billing", "search", "gateway", "scheduler"]
DAEMONS = ["sshd", "kernel", "systemd", "cron", "nginx", "dockerd"]
CLASSES = ["com.sibia.ingest.BatchWriter", "com.sibia.auth.TokenCache", "com.sibia.search.QueryPlanner",
           "com.sibia.billing.InvoiceJob", "com.sibia.gateway.Router", "com.sibia.ingest.SegmentFlusher"]
PATHS = ["/api/v1/users", "/api/v1/orders", "/api/v2/search", "/static/app.js", "/healthz",
         "/api/v1/sessions", "/login", "/metrics"]
AGENTS = ["curl/8.5.0", "Mozilla/5.0", "python-requests/2.31", "Go-http-client/1.1", "kube-probe/1.29"]
MESSAGES = ["cache miss", "request done", "retry scheduled", "connection reset", "flush complete",
            "lease renewed", "slow query", "queue drained"]
KEYS = ["user", "shard", "tenant", "pool"]
REGIONS = ["eu-west-1", "us-east-1", "ap-south-1"]
MONTHS = ["Jan", "Feb", "Mar", "Apr", "May", "Jun", "Jul", "Aug", "Sep", "Oct", "Nov", "Dec"]


class Clock:
    """Wall time in microseconds that moves forward a little with every line."""

    def __init__(self, rng, start=1710144942_000000):
        self.rng = rng
        self.micros = start

    def tick(self):
        self.micros += self.rng.randrange(50, 20000)

    def parts(self):
        seconds, micros = divmod(self.micros, 1_000_000)
        days, rest = divmod(seconds, 86400)
        year, month, day = civil_from_days(days)
        hour, rest = divmod(rest, 3600)
        minute, second = divmod(rest, 60)
        return year, month, day, hour, minute, second, micros

    def iso(self, fraction=3, zone="Z"):
        year, month, day, hour, minute, second, micros = self.parts()
        text = f"{year:04d}-{month:02d}-{day:02d}T{hour:02d}:{minute:02d}:{second:02d}"
        if fraction:
            digits = f"{micros:06d}{self.rng.randrange(1000):03d}"
            text += "." + digits[:fraction]
        return text + zone

    def epoch(self, digits=10, fraction=0):
        seconds, micros = divmod(self.micros, 1_000_000)
        text = str(seconds) if digits == 10 else str(self.micros // 1000)
        if fraction:
            text += "." + f"{micros:06d}{self.rng.randrange(1000):03d}"[:fraction]
        return text

    def bsd(self):
        year, month, day, hour, minute, second, _ = self.parts()
        return f"{MONTHS[month - 1]} {day:2d} {hour:02d}:{minute:02d}:{second:02d}"


def civil_from_days(days):
    days += 719468
    era = days // 146097
    day_of_era = days - era * 146097
    year_of_era = (day_of_era - day_of_era // 1460 + day_of_era // 36524 - day_of_era // 146096) // 365
    day_of_year = day_of_era - (365 * year_of_era + year_of_era // 4 - year_of_era // 100)
    month_index = (5 * day_of_year + 2) // 153
    day = day_of_year - (153 * month_index + 2) // 5 + 1
    month = month_index + 3 if month_index < 10 else month_index - 9
    return year_of_era + era * 400 + (month <= 2), month, day


class LogWriter:
    """Log lines of several formats, drawn from a few dozen recurring events as real services print them.

    rare sets how often a line carries an extra unique value, and variety how many events each format has.
    """

    def __init__(self, seed, rare=0.1, variety=12, vocabulary=None, formats=None):
        self.rng = random.Random(seed)
        self.clock = Clock(self.rng)
        self.rare = rare
        self.words = dict(levels=LEVELS, verbs=VERBS, statuses=STATUSES, hosts=HOSTS,
                          services=SERVICES, daemons=DAEMONS, classes=CLASSES, paths=PATHS,
                          agents=AGENTS, messages=MESSAGES, keys=KEYS, regions=REGIONS)
        self.words.update(vocabulary or {})
        self.clients = [self.address() for _ in range(6)]
        builders = dict(access=self.access_event, app=self.app_event, syslog=self.syslog_event,
                        bsd=self.bsd_event, keyvalue=self.keyvalue_event)
        self.events = []
        for name in formats or builders:
            for _ in range(variety):
                self.events.append(builders[name]())
        self.weights = [1 / (rank + 1) for rank in range(len(self.events))]
        self.rng.shuffle(self.weights)

    def pick(self, group):
        return self.rng.choice(self.words[group])

    def hex_id(self, digits):
        return "".join(self.rng.choice("0123456789abcdef") for _ in range(digits))

    def address(self):
        return f"10.{self.rng.randrange(4)}.{self.rng.randrange(256)}.{self.rng.randrange(1, 255)}"

    def maybe_rare(self):
        if self.rng.random() >= self.rare:
            return ""
        choice = self.rng.randrange(4)
        if choice == 0:
            return f" trace={self.hex_id(16)}"
        if choice == 1:
            return f" id={self.hex_id(8)}-{self.hex_id(4)}-{self.hex_id(4)}-{self.hex_id(12)}"
        if choice == 2:
            return f" file=/var/lib/{self.pick('services')}/{self.hex_id(6)}.dat"
        return f" bytes={self.rng.randrange(100000)}"

    # EVENTS
    def access_event(self):
        zone = self.rng.choice(["+00:00", "+01:00", "-05:00"])
        client = self.rng.choice(self.clients)
        request = f"{self.pick('verbs')} {self.pick('paths')}"
        if self.rng.random() < 0.3:
            request += f"/{self.rng.randrange(1000, 10000)}"
        tail = f"HTTP/1.1\" {self.pick('statuses')} {self.rng.randrange(100, 20000)} \"-\" \"{self.pick('agents')}\""
        return lambda: f"{client} - - [{self.clock.iso(0, zone)}] \"{request} {tail} rt=0.{self.rng.randrange(1, 60):03d}"

    def app_event(self):
        fraction, zone = self.rng.choice([(3, "Z"), (6, "Z"), (3, ""), (9, "+00:00"), (0, "Z")])
        head = f"{self.pick('levels'):5s} [worker-{self.rng.randrange(4)}] {self.pick('classes')} - {self.pick('messages')}"
        field = f"{self.pick('keys')}={self.rng.randrange(1, 1000)}"
        return lambda: f"{self.clock.iso(fraction, zone)} {head} {field} in {self.rng.randrange(1, 40)} ms"

    def syslog_event(self):
        zone = self.rng.choice(["+01:00", "Z"])
        head = (f"{self.pick('hosts')} {self.pick('daemons')} {self.rng.randrange(300, 30000)} - - "
                f"{self.pick('messages')} from {self.rng.choice(self.clients)}")
        return lambda: f"<{self.rng.choice([134, 134, 131])}>1 {self.clock.iso(6, zone)} {head} port {self.rng.randrange(1024, 65535)}"

    def bsd_event(self):
        body = (f"{self.pick('hosts')} {self.pick('daemons')}[{self.rng.randrange(300, 30000)}]: "
                f"{self.pick('messages')} status={self.pick('statuses')}")
        return lambda: f"{self.clock.bsd()} {body}"

    def keyvalue_event(self):
        digits, fraction = self.rng.choice([(10, 0), (13, 0), (10, 6), (13, 3)])
        body = (f"level={self.pick('levels').lower()} svc={self.pick('services')} msg=\"{self.pick('messages')}\" "
                f"{self.pick('keys')}={self.rng.randrange(1, 1000)} region={self.pick('regions')}")
        return lambda: f"ts={self.clock.epoch(digits, fraction)} {body} latency_ms={self.rng.randrange(1, 100)}"

    def line(self):
        self.clock.tick()
        event = self.rng.choices(self.events, self.weights)[0]
        return event() + self.maybe_rare() + "\n"

    def text(self, size=BLOCK_BYTES):
        """A block of text cut at exactly size bytes, so the last line is usually cut."""
        out = ""
        while len(out) < size:
            out += self.line()
        return out[:size].encode()
