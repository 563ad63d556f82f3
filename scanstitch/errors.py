# ------------------------------------------------------------------
# errors.py  error classes and their exit status
# ------------------------------------------------------------------


class ScanstitchError(Exception):
    status = 3


class InputError(ScanstitchError):
    status = 2

    def __init__(self, code, text):
        super().__init__(f"{code}: {text}")
        self.code = code
        self.text = text


class ToolError(ScanstitchError):
    status = 3

    def __init__(self, text):
        super().__init__(text)
        self.text = text
