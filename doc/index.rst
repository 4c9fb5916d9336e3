Disappearing-track finder engine
================================

* `Engine specification <specification.rst>`_
* `Engine interface <interface.rst>`_
* `Integration notes <integration.rst>`_
* `Verification plan <verification.rst>`_
* `Design review <design_review.rst>`_
